# Hand-off views

Each file here is a copy of what `make post-views` (revision A) or `make revb`
(revision B) writes under `build/post/views` or `build/revb/views`. The
sign-off configuration of each revision compares the copies with a fresh
rebuild (`[[rebuilt]]`). GDS, netlists and SPEF are built, never committed.

| Folder | Written by | Layout commit | Run |
|---|---|---|---|
| `rev_a` | `make post-views` | f7757b9 (RTL of 10fe977) | run of commit f7757b9, `runs/detours.rst` and `runs/signoff.rst` |
| `rev_b` | `make revb` | f7757b9, revision B's ECO on revision A's final database of the run of commit f7757b9 | that run, `runs/signoff.rst` and `runs/revb.rst` |

| File | View |
|---|---|
| `fracture_engine.lef` | abstract: the L on `OVERLAP`, obstructions inside the L only, pins |
| `fracture_engine_slow.lib`, `_typ.lib`, `_fast.lib` | timing model at each corner, from the extracted parasitics, each written in a session with that corner alone |
| `fracture_engine_func.sdc`, `_shift.sdc` | constraints of each mode as the tools read them |
| `fracture_engine_pins.csv` | pin placement: name, direction, layer, centre and edge |
