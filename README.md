# Kenora-ABN

Kenora-ABN is one node of a daisy-chained automotive audio bus, built as a complete 64-pad chip in IHP
SG13G2. It passes every bus bit from the A side to the B side and back with a fixed latency of four line
cycles, extracts and inserts the slots that the bus main node assigns to it, decimates sixteen PDM
microphones to 24-bit 48 kHz samples on two MAC columns, and exchanges audio with a two-lane TDM port. The
core runs at 133 MHz; the line clock is 49.152 MHz.

![Routed chip, run 08 (run 09 built the same database): pad ring, slot buffers at the north centre, two MAC columns on the east with 250 um bands, keep-out at the southeast](runs/kenora_routed.png)

The chip is **not signed off**. The RTL is frozen, and the chip is built from synthesis to the filled GDS
on its frozen outline: a 1,780 um core on a 2,541 x 2,541 um die, 6,456,681 um2. Run 09 is the whole
`make signoff` from a clean checkout (commit `bff10c2`): every check of the sign-off command ran in all three
modes, and the project's own checks after it. The verdict is SIGNOFF OPEN: setup, hold, recovery, slew,
capacitance, one clock pin's slew and the tool row for the pad ports stand on `signoff/pending`, each with its
figure, and every other check passes, DRC and LVS among them.

An ECO stage on the routed database (`flow/eco.tcl`) was tried after run 09 and is not yet part of
`make signoff`. In run 10 it met hold and shift recovery and left setup at -1.01 ns on 7 BIST compare endpoints,
but its rerouted database failed sign-off's routing, antenna and DRC checks. Run 11, which keeps the unedited
wires, routed without router markers but left 344 nets open in sign-off's routing check (`runs/r10_eco.rst`).

## Targets

Figures are from run 09, the whole `make signoff` from a clean checkout at commit `bff10c2` (record
`runs/r09_clean_checkout.rst`; its figures are in `runs/signoff.csv`). Its routed database is byte for byte
that of run 08 (flow at commit `4ff1fd7`, record `runs/r08_column_bands.rst`), whose worst paths and
excerpts therefore stand for it.

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, every mode, slow corner, extracted | WNS >= 0 | -1.09 ns, 38 endpoints (BIST compare, column 0 multiplier, core engine) | run 09 |
| hold, every mode and corner | >= 0 | -0.013 ns at fast, 1 endpoint | run 09 |
| shift mode hold at the fast corner (R7) | >= 0 | -0.013 ns, the same SRAM data pin | run 09 |
| shift mode recovery, slow corner | >= 0 | -0.53 ns, 8 falling-edge registers from `rst_n` | run 09 |
| line, TDM and microphone ports | met against their pins | met | run 09 |
| slew and capacitance | Liberty and SDC limits | 52 and 30 pins over (run 06: 251 and 64) | run 09 |
| clock pin slew at typical | <= 150 ps | 166 ps on 1 pin | run 09 |
| structure, crossings, exceptions, constraints | pass | pass | run 09 |
| pass-through latency | <= 5 line cycles | 4 | run 09, bench |
| MAC cycles a frame, busiest column | <= 1,152 | 1,056 | run 09, bench |
| line and branch coverage | >= 90% each | 98.83%, 98.63% | run 09 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | run 09 |
| bench runs on the final netlist (R5 to R9) | pass | 24 of 24 | run 09, gatesim |
| equivalence and RTL comparison | pass | pass | run 09 |
| power at the workload | - | 62.9 mW | run 09 |
| static IR drop per rail at 1.25 x peak | <= 1.6% at workload power | 0.37% (4.4 mV), fed at the twelve supply pads | run 09 |
| supply current density at 1.25 x workload | < 0.35 x LEF DC limit | 0.774 of that limit | run 09, `tests/check_em.py` |
| clock trunks above leaf level | double width | 0 of 580 short | run 09, `tests/check_clock_trunks.tcl` |
| utilization of the free area | 52 +- 3% | 50.1% (1,145,171 um2) | run 09, `flow/check_floorplan.tcl` |
| routing | no overflow, no markers | 0 overflow, 0 router markers, 0 antenna | run 09 |
| DRC (main rules and density) and LVS | no markers | pass (591 rules with density); densities read in run 08: Metal2 37.2%, every one above its minimum | run 09 |
| scan | eight chains flush | 8 chains, 2,512 shift cycles | run 09, `tests/scan_shift.sh` |
| cells, synthesized | <= 96,000 (1.5 x 64,000) | 39,519 | run 09 |

## Closed and open

Closed:
- Specification, interface and review table (`doc/`), reference model with generated vectors (`model/`,
  `tests/`).
- Full-size RTL of every unit (`rtl/`), frozen at commit `b4207be`; the outline derived from it (specification,
  Size and floorplan).
- Chip testbench with twelve runs, passing on RTL and on the final netlist; coverage and mutants in CI.
- Constraints for the three modes and the flow (`constraints/`), sign-off configuration (`signoff/`).
- The flow from synthesis to the filled GDS (`flow/`, `Makefile`): pad ring, macro placement with 250 um
  column bands, power grid with all twelve core supply pads joined, scan replacement and eight stitched
  chains, clock trees on double width trunks, repair after the trees and again on the global routes, routing on
  Metal2 to Metal5, antenna repair, seal ring and fill.
- The whole `make signoff` from a clean checkout, with every check run (run 09, commit `bff10c2`, 179 minutes).

Open (`signoff/pending`):
- Setup misses by 1.09 ns on 38 endpoints. The worst are the BIST compare paths from the SRAMs' read data to
  the central BIST controller, then the top bits of column 0's multiplier and the core engine's TDM data.
  Closing them needs the BIST compare registered next to each macro, an RTL change after freeze, or a useful
  skew stage after the clock trees; neither is done.
- Hold misses by 0.013 ns on one SRAM data pin, and shift recovery by 0.53 ns on eight falling-edge
  registers, after the repair on the global routes added hold delay on the reset pad's path. The hold miss is
  the only one in `shift` at the fast corner (R7); every scan shift path there meets hold, and the scan shift
  simulation flushes all eight chains.
- 52 slew and 30 capacitance misses, and one clock pin at 166 ps.
- The ECO stage (`flow/eco.tcl`) is a trial outside `make signoff`. Its repairs work on the extracted database
  (run 10: hold +0.038 ns, recovery met, setup -1.01 ns on 7 endpoints), but the detailed router cannot take
  the routed wires back: extraction in the same session rewrites them (DRT-1010, and 9,588 minimum-area
  markers in sign-off's routing check of run 10), and where only the edited nets were routed again (run 11)
  the router needed six passes and left 344 nets open, clock roots among them. Run 10's
  whole new route also left one antenna net (ratio 210 against 200), one Metal2 spacing marker and a clock pin
  slew of 185 ps.
- The flow's hold repair stalls on `b_tx`, whose forwarded `b_clk_out` mixes the corners in a session with
  both loaded (-2.84 ns in the flow, met at sign-off); the flow's constraints leave out only the divided
  forwarded clocks so far.
- `routing:top_layer` stands as a tool row: the check counts the signal ports on the bond pads' TopMetal2.
  The floorplan check holds every signal wire of the core to Metal5 instead. Tried again with sign-off version
  1.6d in run 09: the same 34 ports.
- The kit's extra DRC rules are left out of sign-off, as a release run does above 10,000 cells; they found
  nothing on run 05's layout.
- The current density check judges supply wires and vias, not the Metal1 inside cells' pins (worst there
  1.13 of the limit in run 08).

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
- The ECO trial runs by hand on a routed build: copy `5_route.odb` and `5_route.sdc` of the results folder to
  `6_1_fill.odb` and `6_1_fill.sdc`, then run the flow's targets `kenora-eco`, `do-6_final.sdc do-6_report`,
  `do-gds` and `kenora-seal-fill` with the project's configuration (as the `Makefile` calls the flow).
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
