# Kenora-ABN

Kenora-ABN is one node of a daisy-chained automotive audio bus, built as a complete 64-pad chip in IHP
SG13G2. It passes every bus bit from the A side to the B side and back with a fixed latency of four line
cycles, extracts and inserts the slots that the bus main node assigns to it, decimates sixteen PDM
microphones to 24-bit 48 kHz samples on two MAC columns, and exchanges audio with a two-lane TDM port. The
core runs at 133 MHz; the line clock is 49.152 MHz.

![Routed chip, run 16: pad ring, slot buffers at the north centre, two MAC columns on the east with 250 um bands, keep-out at the southeast (flow target `kenora-image` with `IMAGE_STAGE=6_final IMAGE_WIDTH=800` on run 16's database)](runs/kenora_routed.png)

The chip is **not signed off**. It is built from synthesis to the routed, extracted database on its frozen
outline, a 1,780 um core on a 2,541 x 2,541 um die (6,456,681 um2, the locked outline goal). Run 16 is the
newest `make signoff`: commit `2f04e38` from an empty build folder. Its own sign-off step was stopped when
the session's time ran short; every check of the sign-off command but DRC and LVS ran on its final database,
in all three modes, from the same checkout, and so did the project's own checks. DRC and LVS then ran on its
filled GDS: LVS passes, and DRC finds no marker (it failed only on the stale Metal2 density row, removed
since, so the second Metal2 fill of `1be61fc` holds in a whole run). That sign-off run printed:

    SIGNOFF FAIL kenora (not signed off): 17 passed; failed: crossings, grid, electrical, goals; open: routing, slack, clocks; not applicable: frozen, rebuilt, levels, faults; not run: bench, coverage, mutants, drc, lvs, record

The misses are setup in `func` and `bist` (-0.321 ns), the clock pin slew (165 ps against 150 ps) and one
reset crossing into a scan lockup latch. Grid and electrical failed only on pending rows that had nothing left
under them (removed since), and goals only because the bench's figures came from a separate run of the
function checks at the same commit (bench, coverage and mutants pass there; the die area goal passes). Run 15
(commit `f34ab34`) is the newest run whose DRC and LVS ran.

The README's figures are from run 16 (record `runs/r16_bist_stage.rst`) unless a row names another run or a
trial. Commits after `2f04e38` change the tree stage, the power grid and the power window; no whole run has
taken them yet (listed under Open). `runs/signoff.csv` still holds run 15's recorded figures, since run 16's
record step did not run.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, every mode, slow corner, extracted | WNS >= 0 | -0.321 ns in `func` and `bist`, 16 of 20,958 endpoints, TNS -3.17 ns (core reset into the TDM transmit FIFO); `shift` met | run 16 (run 15: -1.084 ns on the BIST compare, now met) |
| hold, every mode and corner | >= 0 | met, worst +0.034 ns at the fast corner | run 16 |
| shift mode hold at the fast corner (R7) | >= 0 | met | run 16 |
| shift mode recovery, slow corner | >= 0 | met (+1.657 ns) | run 16 |
| line, TDM and microphone ports | met against their pins | met | run 16 |
| slew and capacitance | Liberty and SDC limits | none over | run 16 (run 15: 4 slew pins at the BIST address) |
| clock pin slew at typical | <= 150 ps | 165 ps on 2 pins (`u_core_running_sync/q`); the tree stage since `57d9a40` reads 62.6 ps | run 16; trial t16g |
| structure, exceptions, constraints | pass | pass | run 16 |
| clock domain crossings | pass | 17 of 18: `u_line_por_sync`'s first stage feeds the lockup latch `scan_lockup_3_0` | run 16 |
| pass-through latency | <= 5 line cycles | 4 | run 16, bench |
| MAC cycles a frame, busiest column | <= 1,152 | 1,056 | run 16, bench |
| line and branch coverage | >= 90% each | 98.84%, 98.64% | run 16; the same at `1f74128` in CI |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 20 of 20; 27 of 30 and 20 of 20 with the bench of `a9ff27d` | run 16; CI at `1f74128` |
| bench runs on the final netlist (R5 to R9) | pass | 24 of 24 | run 16, gatesim |
| equivalence and RTL comparison | pass | equivalence pass | run 16 |
| BIST: every macro port tested, a fault caught | every stuck read bit | 768 of 768 caught; 10 aborted and restarted runs pass | `tests/bist_fault.sh`, CI at `1f74128` |
| power | - | 68.1 mW over the four-frame peak window (run 16's configuration); 93.7 mW at the columns' busy period (main's) | run 16; probe |
| supply pins on their nets | all | all (grid check passes) | run 16 |
| static IR drop per rail | <= 1.6% at workload power | 0.36% VDD, 0.33% VSS over the four frames; 0.47% and 0.42% at the busy period | run 16; probe |
| supply current density at 1.25 x peak | < 0.35 x LEF DC limit | 0.939 over the four-frame window (run 16's configuration); 1.045 at the busy period on 4 VDD followpin segments; 0.70 estimated with the grid of `bfccff2` | run 16, `tests/check_em.py`; probe; trial t16g (estimate) |
| clock trunks above leaf level | double width | 0 of 562 short | run 16, `tests/check_clock_trunks.tcl` |
| utilization of the free area | 52 +- 3% | 51.4% | run 16, `flow/check_floorplan.tcl` |
| routing | no overflow, no markers | 0 overflow, 0 router markers, 0 antenna | run 16 |
| DRC (main rules and density) and LVS | no markers | DRC: no marker (run 15: M2Fil.h at 24.60%); LVS pass (26 of 26) | run 16 |
| scan | eight chains flush | 8 chains, 2,552 shift cycles | run 16, `tests/scan_shift.sh` |

## Closed and open

Closed:
- Specification, interface and review tables (`doc/`), reference model with generated vectors (`model/`,
  `tests/`).
- Full-size RTL of every unit (`rtl/`), frozen at commit `b4207be`, with one change after freeze: the BIST
  stage beside each macro port (`02ea48d`, `2f04e38`; reason in `runs/r16_bist_stage.rst` and the
  specification, Memory BIST), reviewed by a reader who had no part in it (design review, B1 and B2).
- Chip testbench with twelve runs, passing on RTL and on the final netlist; coverage and mutants in CI; the
  BIST fault simulation in CI and in `make signoff`.
- Constraints for the three modes and the flow (`constraints/`), sign-off configuration (`signoff/`).
- The flow from synthesis to the filled GDS (`flow/`, `Makefile`): pad ring, macro placement with 250 um
  column bands, power grid with all twelve core supply pads joined, scan replacement and eight stitched
  chains, clock trees on double width trunks, hold repaired at the tree stage with the fast corner alone and
  setup with the slow corner alone, repair with slew and capacitance margins, buffers on the SRAMs' long read
  data nets, routing on Metal2 to Metal5, antenna repair, the ECO on the routed database, seal ring and fill.
- The BIST compare's setup miss (run 15: -1.084 ns) and the slew misses at the BIST pins (run 15: 4 pins),
  closed by the BIST stage (run 16).
- Hold in every mode and corner, shift recovery, slew and capacitance (run 16).
- The read data buffers' supply pins (run 16: the grid check passes, IR 0.36% and 0.33%), and the Metal2
  density window (run 16: DRC finds no marker; LVS passes).
- CI in about 21 minutes on a clean clone at `1f74128` (29 at `a6f3498`): the placed design's checks run
  while the clock tree is built, and the flow takes six threads.

Open (`signoff/pending`, and below):
- Setup misses by 0.321 ns on 16 endpoints in `func` and `bist`: the core reset synchronizer's output reaches
  the TDM transmit FIFO's write logic through weak fanout buffers (a `sg13g2_buf_1` driving 162 fF with 1.02 ns
  of slew). The ECO's own extraction read +0.040 ns after its repair, so its parasitics and sign-off's differ
  on this path by more than its 0.4 ns margin; the next step is to find that difference.
- Clock pin slew: 165 ps on 2 pins in run 16. The tree stage now gives each lone register on a far branch a
  leaf buffer (`57d9a40`, trials t14c and t16g: 62.6 ps at the tree), not yet in a whole run. Trial t14b,
  which moved such registers instead, was not taken.
- Crossings: the scan stitch made the first stage of `u_line_por_sync` the source of a lockup latch. The
  stitch must skip a synchronizer's first stage at a chain's tree crossing; not fixed yet.
- Current density at the columns' busy period: 1.045 of the derated limit on 4 VDD followpin segments of
  run 16 (1.068 on trial t14), beside a TopMetal1 strap's via stack. TopMetal1 runs at 50.4 um over the logic
  since `bfccff2` (trial t16g: no overflow at global route, an estimated 0.70), not yet in a whole run.
  Metal1 inside cells' pins, which the check leaves out, reads up to 1.444 of the limit at the busy period;
  the denser grid shortens those rails' spans too, but this stays a listed weakness until it is measured.
- The power window: sign-off now takes the columns' busy period (`363255a`), 93.7 mW on run 16 against the
  four frames' average; the specification gives the reason (Power and electromigration budgets).
- The global-route repair still runs hold with both corners loaded (2,172 s in run 16, stopping at -0.651 ns
  on the mixed view). Splitting it by corner (trial t14g) is not taken yet, since the ECO's hold repair would
  then chase the mixed view and three scan links still missed hold.
- `routing:top_layer` stands as a tool row: the check counts the signal ports on the bond pads' TopMetal2.
  The floorplan check holds every signal wire of the core to Metal5 instead. Tried again in run 16: the same
  34 ports.
- The kit's extra DRC rules are left out of sign-off, as a release run does above 10,000 cells; they found
  nothing on run 05's layout.
- Mutants 13, 17 and 27 survive: no test at the chip's pins can tell them from the design (the scan input of a
  test mux, a hold branch after the last sampled bit, one address bit inverted at every access). The scan
  shift simulation covers the first on the netlist.
- With Verilator's random initial values on RTL (`+verilator+rand+reset+2`, seeds 2 and 5 among the few
  tried), the bench runs tried fail at 1,061 ns with `tdm_dout` high before any slot extracts to a channel. The cause is
  not found yet. Sign-off's bench runs RTL from its default start, and its gate-level runs from random starts
  pass (run 16, 24 of 24).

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
- `make ir-record RUN="run N"` writes the record of static drop, supply pad currents and current density
  of the last `make signoff` (`tests/ir_em_record.py`, with its two voltage maps) to `build/kenora/ir_record`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | chip testbench |
| `model/` | reference model and filter coefficients |
| `tests/` | vector generator, own checks (coefficients, four-state, BIST faults, scan shift, current density, clock trunks), the IR and current density record, `cases/` |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and hooks, placement, floorplan and timing scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, layout picture |
