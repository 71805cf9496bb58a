# Sign-off configuration of the fracturing engine, revision B

include = "signoff/fracture_engine_revb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/1/1_synth.v"
odb = "build/revb/final_eco.odb"
gds = "build/revb/final_eco.gds"

# revision B is an ECO on revision A's final database (build/post/final_eco.odb), copied when the ECO starts
[frozen]
start = "build/revb/revision_a.odb"
keep = ["logic", "pin_order", "clock_tree"]
reason = "the north strip goes to the neighbouring block by an ECO that moves the north pins, the strip's cells and repair buffers only"

# outline without the north strip, 2,090 x 1,920 um bounding box
[[goal]]
figure = "die_area_um2"
max = 4012800

# at most a fifth of revision A's 56,620 standard cells (fill aside, release run of commit ad44808) move
[[goal]]
figure = "cells_moved"
max = 11324

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# scan is inserted after synthesis; functional mode holds it off
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_control_registers.core_ack"]
reason = "four-phase request and acknowledge, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_addr", "u_register_port.request_wdata", "u_control_registers.core_rdata"]
reason = "held stable while the request is up and sampled only after the synchronised handshake"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test mode hands the raw reset ports to the registers, which the tester holds stable while shifting"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_reg to clk_core registers, inserted by the scan stitching stage"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reserved bits of the LIMITS register, which no register reads"

# committed hand-off views, written by make revb
[[rebuilt]]
committed = "views/rev_b/fracture_engine.lef"
built = "build/revb/views/fracture_engine.lef"

[[rebuilt]]
committed = "views/rev_b/fracture_engine_*.lib"
built = "build/revb/views/fracture_engine_*.lib"

[[rebuilt]]
committed = "views/rev_b/fracture_engine_*.sdc"
built = "build/revb/views/fracture_engine_*.sdc"

[[rebuilt]]
committed = "views/rev_b/fracture_engine_pins.csv"
built = "build/revb/views/fracture_engine_pins.csv"
