# Kenora-ABN

Kenora-ABN is one node of a daisy-chained automotive audio bus, built as a complete 64-pad chip in IHP
SG13G2. It passes every bus bit from the A side to the B side and back with a fixed latency of four line
cycles, extracts and inserts the slots that the bus main node assigns to it, decimates sixteen PDM
microphones to 24-bit 48 kHz samples on two MAC columns, and exchanges audio with a two-lane TDM port. The
core runs at 133 MHz; the line clock is 49.152 MHz.

![Routed chip, run 15: pad ring, slot buffers at the north centre, two MAC columns on the east with 250 um bands, keep-out at the southeast (flow target `kenora-image` with `IMAGE_STAGE=6_final IMAGE_WIDTH=800` on run 15's database)](runs/kenora_routed.png)

The chip is **not signed off**. The RTL is frozen, and the chip is built from synthesis to the filled GDS
on its frozen outline: a 1,780 um core on a 2,541 x 2,541 um die, 6,456,681 um2. Run 15 is the newest whole
`make signoff`: commit `f34ab34`, whose final stage runs the ECO on the routed database, on run 14's stages up
to routing (run 14 is `make signoff` at `5b1f90f` from an empty build folder; the stage hashes of both commits
are equal up to routing, so the build reran only the final stage, the GDS and the checks). Every check of
the sign-off command ran in all three modes, and the project's own checks after it. The verdict is
SIGNOFF FAIL. Failed: grid and IR (the supply pins of 98 buffers are on no net, which stopped the IR check),
DRC (one Metal2 density window), and slack and electrical, whose misses (setup in the BIST compare, slew on 4
pins) stand on the pending list but whose rows for hold, recovery and capacitance had nothing left to cover
(those rows are removed since). Open: the clock pin slew and the tool row for the pad ports. Hold and
recovery are met in every mode and corner.

Two of those failures have fixes that no whole run has taken yet: commit `a6f3498` connects the read data
buffers' supplies (on a copy of run 14's final database with the supplies connected, sign-off's grid and IR
checks pass: trial t14), and commit `1be61fc` fills Metal2 once more (trial on a copy of run 14's GDS, in the record). The README's figures are
from runs 14, 15 and the trial t14, each named.

## Targets

Figures are from run 15 unless the last column says otherwise (record `runs/r12_read_data_buffers.rst`; the
figures of `runs/signoff.csv` are run 15's).

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, every mode, slow corner, extracted | WNS >= 0 | -1.084 ns, 6 of 20,646 endpoints, TNS -2.47 ns (BIST compare into `group_mismatch`) | run 15 (run 14: -1.134 ns, 16 endpoints) |
| hold, every mode and corner | >= 0 | met | run 15 (run 14: -0.004 ns, 1 endpoint) |
| shift mode hold at the fast corner (R7) | >= 0 | met | run 15 |
| shift mode recovery, slow corner | >= 0 | met | run 15 (run 14: -0.144 ns, 8 endpoints) |
| line, TDM and microphone ports | met against their pins | met | run 15 |
| slew and capacitance | Liberty and SDC limits | slew: 4 pins over at slow (worst 0.97 ns against 0.595 ns on column 1 `hist0` `A_BIST_ADDR[0]`), 1 at typical; capacitance: none over | run 15 (run 14: 1 pin, 0.5959 against 0.5952 ns) |
| clock pin slew at typical | <= 150 ps | 243 ps on 3 pins (`u_core_running_sync`) | run 15 |
| structure, crossings, exceptions, constraints | pass | pass | run 15 |
| pass-through latency | <= 5 line cycles | 4 | run 15, bench |
| MAC cycles a frame, busiest column | <= 1,152 | 1,056 | run 15, bench |
| line and branch coverage | >= 90% each | 98.83%, 98.63% | run 15 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | run 15 |
| bench runs on the final netlist (R5 to R9) | pass | 24 of 24 | run 15, gatesim |
| equivalence and RTL comparison | pass | pass | run 15 |
| power at the workload | - | 62.9 mW | run 15 |
| supply pins on their nets | all | 196 pins of the 98 read data buffers on no net; 0 in trial t14 | run 15; trial t14 |
| static IR drop per rail at 1.25 x peak | <= 1.6% at workload power | not measured in runs 14 and 15 (the IR check stopped on the 196 pins); 0.36% (4.32 mV) on VDD, 0.32% on VSS in trial t14, fed at the twelve supply pads | trial t14 |
| supply current density at 1.25 x workload | < 0.35 x LEF DC limit | not measured in runs 14 and 15; 0.909 of that limit in trial t14 | trial t14, `tests/check_em.py` |
| clock trunks above leaf level | double width | 0 of 576 short | run 15, `tests/check_clock_trunks.tcl` |
| utilization of the free area | 52 +- 3% | 50.7% | run 15, `flow/check_floorplan.tcl` |
| routing | no overflow, no markers | 0 overflow, 0 router markers, 0 antenna | run 15 |
| DRC (main rules and density) and LVS | no markers | DRC: 1 marker, Metal2 at 24.60% in one 800 um window against 25% (M2Fil.h; run 14: 24.815%); LVS pass | run 15 |
| scan | eight chains flush | 8 chains, 2,512 shift cycles | run 15, `tests/scan_shift.sh` |
| cells, synthesized | <= 96,000 (1.5 x 64,000) | 39,519 | run 15 |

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
  chains, clock trees on double width trunks, repair with slew and capacitance margins after the trees and
  again on the global routes, buffers on the SRAMs' long read data nets, routing on Metal2 to Metal5, antenna
  repair, the ECO on the routed database (repair on extracted parasitics, every signal net routed again), seal
  ring and fill.
- Hold and recovery in every mode and corner (run 15), which closes R7 at the fast corner in `shift`.
- The ECO's new route passes sign-off's routing and antenna checks (run 15: no open net, no marker; runs 10 and
  11 had failed them, `runs/r10_eco.rst`).
- The whole `make signoff` with every check run: run 09 (commit `bff10c2`) from a clean checkout. Run 15
  (commit `f34ab34`, with the ECO) started every check too, but its IR check could not run (open below).

Open (`signoff/pending`):
- Setup misses by 1.08 ns on 6 endpoints, all of them the BIST compare from the SRAMs' read data into
  `u_mbist_core/group_mismatch`. The worst path spends 5.48 ns in the macro's read and 2.0 ns from the compare's
  last gate to the central register (an `a21oi_2` driving 235 fF, then a `buf_16` driving 312 fF). Neither the
  read data buffers nor the ECO closes it; it needs the compare registered beside each macro, an RTL change
  after freeze with the run record as its reason, or useful skew on the `group_mismatch` registers.
- 196 supply pins of the 98 SRAM read data buffers are on no net in runs 14 and 15 (`global_connect` passes
  over dont_touch cells), so the IR check could not run and the current density was not measured. Fixed in
  `a6f3498` in the tree stage, and the ECO now stops on any supply pin left on no net; shown on a copy of run 14's database (trial t14: grid and IR pass, 0.36% drop,
  current density 0.909 of the limit), not yet in a whole run. The IR error has no pending row: a check
  that could not run is not waived.
- One Metal2 density window at 24.8% against 25% (M2Fil.h) in run 14; 24.6% in run 15. Commit `1be61fc` fills
  Metal2 once more; on a copy of run 14's GDS the project's own measurement reads 26.18% in that window,
  and sign-off's DRC check passes on that GDS (trial t14), not yet in a whole run.
- Slew: 4 pins over at the slow corner after the ECO (worst `A_BIST_ADDR[0]` of column 1's `hist0`, 0.97 ns
  against 0.595 ns), and the clock pin `u_core_running_sync` at 243 ps at the typical corner on 3 pins.
- The flow repairs hold with both corners loaded, so a divided clock's edge at the fast corner carries slow
  delays up to its divider: about 2.3 ns of the 3.0 ns that the flow repairs on `u_tdm/period_ending`, where the
  global-route hold repair (30 minutes, 276 hold buffers) spent most of its iterations. Hold repair in a session with the fast corner
  alone is the next step.
- `routing:top_layer` stands as a tool row: the check counts the signal ports on the bond pads' TopMetal2.
  The floorplan check holds every signal wire of the core to Metal5 instead. Tried again with sign-off version
  1.6d in runs 14 and 15: the same 34 ports.
- The kit's extra DRC rules are left out of sign-off, as a release run does above 10,000 cells; they found
  nothing on run 05's layout.
- The current density check judges supply wires and vias, not the Metal1 inside cells' pins (worst there
  1.072 of the limit in trial t14).

## Building and testing

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off tool
`signoff`, which judges the design and which no project file wraps or replaces.

- Test command (CI): `make ci`. It runs the model's self-checks, the coefficient check,
  `signoff run signoff/kenora.toml --only lock,design,bench,coverage,mutants`, the four-state simulation and
  the BIST fault simulation (every read data bit of every macro port stuck in turn, and good macros with BIST
  stopped and restarted at each March element boundary on both controllers), and beside them the flow
  through the clock trees with its gates, the floorplan check on the clock tree database, `signoff run --early`
  on the placed database and the scan shift simulation.
- `make cts` builds the chip through its clock trees in `build/kenora`; `make signoff` builds the filled GDS
  and runs the sign-off command and the project's own checks.
- `make final` runs the fill cells, the ECO on the routed database (`flow/eco.tcl`, flow target
  `kenora-eco`), the final report and the GDS; `make gds` adds the seal ring and fill.
- `python3 tests/gen_vectors.py` regenerates the test vectors in `tests/cases/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | chip testbench |
| `model/` | reference model and filter coefficients |
| `tests/` | vector generator, own checks (coefficients, four-state, BIST faults, scan shift, current density, clock trunks), `cases/` |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and hooks, placement, floorplan and timing scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, layout picture |
