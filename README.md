# Kenora-ABN

Kenora-ABN is one node of a daisy-chained automotive audio bus, built as a complete 64-pad chip in IHP
SG13G2. It passes every bus bit from the A side to the B side and back with a fixed latency of four line
cycles, extracts and inserts the slots that the bus main node assigns to it, decimates sixteen PDM
microphones to 24-bit 48 kHz samples on two MAC columns, and exchanges audio with a two-lane TDM port. The
core runs at 133 MHz; the line clock is 49.152 MHz.

![Routed chip, run 06: pad ring, slot buffers at the north centre, two MAC columns on the east, keep-out at the southeast](runs/kenora_routed.png)

The chip is **not signed off**. The RTL is frozen, and the chip has been built from synthesis to the filled
GDS on its frozen outline (core 1,780 um, die 2,541 x 2,541 um, 6,456,681 um2) and judged by the whole
sign-off run, whose verdict is FAIL. The misses are listed below and in `signoff/pending`.

## Targets

The figures are from `make signoff` on run 06 (flow at commit `d3d2d73`, sign-off settings at `65e6aea`;
record `runs/r06_frozen_outline.rst`), unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, every mode, slow corner, extracted | WNS >= 0 | -2.42 ns, 124 endpoints (MAC columns) | run 06 |
| hold, every mode and corner | >= 0 | -0.21 ns at fast, 12 endpoints (``u_slot_up`` write data) | run 06 |
| shift mode hold at the fast corner (R7) | >= 0 | -0.21 ns, the same ``u_slot_up`` pins | run 06 |
| line, TDM and microphone ports | met against their pins | met, except the hold miss above | run 06 |
| slew and capacitance | Liberty and SDC limits | 251 and 64 pins over | run 06 |
| clock pin slew at typical | <= 150 ps | 255 ps on 2 pins | run 06 |
| pass-through latency | <= 5 line cycles | 4 | run 06, bench |
| MAC cycles a frame, busiest column | <= 1,152 | 1,056 | run 06, bench |
| line and branch coverage | >= 90% each | 98.83%, 98.63% | run 06 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | run 06 |
| bench runs on the final netlist (R5 to R9) | pass | 24 of 24 | run 06, gatesim |
| equivalence and RTL comparison | pass | pass | run 06 |
| power at the workload | - | 63.0 mW | run 06 |
| static IR drop per rail at 1.25 x peak | <= 1.6% at workload power | 0.44% (5.3 mV) | run 06 |
| supply current density at 1.25 x workload | < 0.35 x LEF DC limit | 0.920 of that limit | run 06, `tests/check_em.py` |
| clock trunks above leaf level | double width | 0 of 573 short | run 06, `tests/check_clock_trunks.tcl` |
| utilization of the free area | 52 +- 3% | 50.0% (1,143,023 um2) | run 06, `flow/check_floorplan.tcl` |
| routing | no overflow, no markers | 0 overflow, 0 router markers, 0 antenna | run 06 |
| DRC and LVS | no markers | LVS passes; DRC 13,068 markers (fill and one joint) | run 06 |
| scan | eight chains flush | 8 chains, 2,512 shift cycles | run 06, `tests/scan_shift.sh` |
| cells, synthesized | <= 96,000 (1.5 x 64,000) | 39,519 | run 06 |

## Closed and open

Closed:
- Specification, interface and review table (`doc/`), reference model with generated vectors (`model/`,
  `tests/`).
- Full-size RTL of every unit (`rtl/`), frozen at commit `b4207be`; the outline derived from it (specification,
  Size and floorplan).
- Chip testbench with twelve runs, passing on RTL and on the final netlist; coverage and mutants in CI.
- Constraints for the three modes and the flow (`constraints/`), sign-off configuration (`signoff/`).
- The flow from synthesis to the filled GDS (`flow/`, `Makefile`): pad ring, macro placement, power grid with
  all twelve core supply pads joined, scan replacement and eight stitched chains, clock trees on double width
  trunks, routing on Metal2 to Metal5, antenna repair, seal ring and fill.

Open (run 06, `signoff/pending`):
- Setup misses by 2.42 ns in the MAC columns. Both multipliers were placed beyond their macro rows, so their
  nets detour around the SRAMs at up to four times their length; the same nets give the slew and capacitance
  misses. The column bands are now 250 um wide, and the flow repairs again on the global routes.
- Hold misses by 0.21 ns into the write data pins of `u_slot_up`; no ECO stage repairs it yet.
- DRC: fill too close to pad and macro outlines, and one VDD joint's via array over the ring's own. Both are
  mended in the flow, not yet run through it.
- Structure, crossings and exceptions failures of run 06, each mended in the flow or the constraints
  (`runs/r06_frozen_outline.rst`).
- `routing:top_layer` stands as a tool row: the check counts the signal ports on the bond pads' TopMetal2.
  The floorplan check holds every signal wire of the core to Metal5 instead.
- The kit's extra DRC rules are left out of sign-off, as a release run does above 10,000 cells; they found
  nothing on run 05's layout.

## Building and testing

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off tool
`signoff`, which judges the design and which no project file wraps or replaces.

- Test command (CI): `make ci`. It runs the model's self-checks, the coefficient check,
  `signoff run signoff/kenora.toml --only lock,design,bench,coverage,mutants` and the four-state simulation,
  and beside them the flow through the clock trees with its gates, the floorplan check on the clock tree
  database, `signoff run --early` on the placed database and the scan shift simulation.
- `make cts` builds the chip through its clock trees in `build/kenora`; `make signoff` builds the filled GDS
  and runs the sign-off command and the project's own checks.
- `python3 tests/gen_vectors.py` regenerates the test vectors in `tests/cases/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | chip testbench |
| `model/` | reference model and filter coefficients |
| `tests/` | vector generator, own checks (coefficients, four-state, scan shift, current density, clock trunks), `cases/` |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and hooks, placement, floorplan and timing scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, layout picture |
