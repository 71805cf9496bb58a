# Sign-off configuration of the fracturing engine, revision A

include = "signoff/fracture_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/1/1_synth.v"
odb = "build/post/final_eco.odb"
gds = "build/post/final_eco.gds"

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

# deliberate faults, each caught by a bench run
[[fault]]
patch = "tests/faults/tie_order.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/read_data_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/shot_count_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/slice_order.patch"
fails = "bench:run/test=random"

[[fault]]
patch = "tests/faults/first_shot_hold.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/write_slot_three.patch"
fails = "bench:run/test=write_queue"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the last scan chain passes between clk_core and clk_reg registers, inserted by the scan stitching stage"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reserved bits of the LIMITS register, which no register reads"

# committed hand-off views, written by make post-views
[[rebuilt]]
committed = "views/rev_a/fracture_engine.lef"
built = "build/post/views/fracture_engine.lef"

[[rebuilt]]
committed = "views/rev_a/fracture_engine_*.lib"
built = "build/post/views/fracture_engine_*.lib"

[[rebuilt]]
committed = "views/rev_a/fracture_engine_*.sdc"
built = "build/post/views/fracture_engine_*.sdc"

[[rebuilt]]
committed = "views/rev_a/fracture_engine_pins.csv"
built = "build/post/views/fracture_engine_pins.csv"
