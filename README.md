# Kenora-ABN

Kenora-ABN is one node of a daisy-chained automotive audio bus, built as a complete 64-pad chip in IHP
SG13G2. It passes every bus bit from the A side to the B side and back with a fixed latency of four line
cycles, extracts and inserts the slots that the bus main node assigns to it, decimates sixteen PDM
microphones to 24-bit 48 kHz samples on two MAC columns, and exchanges audio with a two-lane TDM port. The
core runs at 133 MHz; the line clock is 49.152 MHz.

![Routed chip, run 17: pad ring, slot buffers at the north centre, two MAC columns on the east with 250 um bands, keep-out at the southeast (flow target `kenora-image` with `IMAGE_STAGE=6_final IMAGE_WIDTH=800` on run 17's database)](runs/kenora_routed.png)

The chip is **not signed off**, and release 1.0 has not been made (`signoff run --release` was not run). It
is built from synthesis to the filled GDS on its frozen outline, a 1,780 um core on a 2,541 x 2,541 um die
(6,456,681 um2, the locked outline goal). Run 20 is the newest finished `make signoff`, from an empty build
folder at commit `57f3c0f`. The sign-off command printed:

    SIGNOFF FAIL kenora (not signed off): 26 passed; failed: clocks; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

Run 18's setup miss, a BIST compare register 170 um from its gate, is closed: the worst compare endpoint reads
+0.178 ns. Setup missed by 0.036 ns on one column adder endpoint, where the ECO's new routes of every signal
net undid its repair, and clock pin slew at the typical corner read 195.9 ps on three registers of one clock
leaf that reaches 205 um (record `runs/r20_compare_place.rst`). Hold is met (+0.091 ns). The project's own
checks all pass on run 20 (scan shift 8 chains, four-state, BIST faults 779 runs, clock trunks 0 of 564 short,
floorplan, current density 0.952), and every hand-off view passed its check. `runs/signoff.csv` holds run 20's
recorded figures. Run 21, a `make signoff` at `67a2270` with the fixes for both misses, has not finished.

The table below gives run 20's figures where a row names run 20, and run 17's elsewhere (records
`runs/r17_corner_parasitics.rst` and `runs/r17_ir_em.rst`); run 20's IR and current density record, layout
picture and pad list were not written.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, every mode, slow corner, extracted | WNS >= 0 | -0.036 ns in `func` and `bist`, 1 of 20,958 endpoints (column 0 `product2_first` to `accumulator[38]`); worst BIST compare +0.178 ns; `shift` +0.727 ns | run 20 (run 18: -0.047 ns on the BIST compare of `u_slot_dn`) |
| hold, every mode and corner | >= 0 | +0.091 ns at the fast corner, met | run 20 (run 18: +0.085 ns) |
| line, TDM and microphone ports | met against their pins | met | run 17 |
| slew and capacitance | Liberty and SDC limits | none over | run 17 |
| clock pin slew at typical | <= 150 ps | 195.9 ps on 3 of 9,950 pins (column 0 `result_clk` leaf reaching 205 um) | run 20 (run 17: 112.9 ps) |
| structure, exceptions, constraints | pass | pass | run 17 |
| clock domain crossings | pass | pass | run 17 (run 16: a synchronizer's first stage into a lockup latch) |
| pass-through latency | <= 5 line cycles | 4 | run 17, bench |
| MAC cycles a frame, busiest column | <= 1,152 | 1,056 | run 17, bench |
| line and branch coverage | >= 90% each | 98.84%, 98.64% | run 17 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | run 17 |
| bench runs on the final netlist (R5 to R9) | pass | 24 of 24 | run 17, gatesim |
| equivalence and RTL comparison | pass | pass | run 17 |
| BIST: every macro port tested, a fault caught | every stuck read bit | 768 of 768 caught; 10 aborted and restarted runs pass | run 17, `tests/bist_fault.sh` (779 runs) |
| power in the peak window | - | 93.75 mW | run 20 |
| supply pins on their nets | all | all (grid check passes) | run 17 |
| static IR drop per rail | <= 1.6% at workload power | 0.42% VDD, 0.37% VSS | run 20 |
| supply current density at 1.25 x peak | < 0.35 x LEF DC limit | 0.952, none over | run 20, `tests/check_em.py` (run 17: 0.955) |
| clock trunks above leaf level | double width | 0 of 564 short | run 17, `tests/check_clock_trunks.tcl` |
| utilization of the free area | 52 +- 3% | 51.3% | run 17, `flow/check_floorplan.tcl` |
| pads in the specification's order | all 64 | all 64 | run 17, `flow/check_floorplan.tcl` |
| routing | no overflow, no markers | 0 router markers, 0 antenna | run 20 |
| DRC (main rules and density) and LVS | no markers | DRC: no marker; LVS pass (26 of 26) | run 20 |
| scan | eight chains flush | 8 chains, 2,552 shift cycles | run 17, `tests/scan_shift.sh` |
| hand-off views | each checked | all pass (abstract, three timing models, netlists, parasitics, constraints); 16 ports without a timing arc | run 17's database, `make handoff` targets at `0af20b2` |

## Closed and open

Closed:
- Specification, interface and review tables (`doc/`), with the pad table, reference model with generated
  vectors (`model/`, `tests/`).
- Full-size RTL of every unit (`rtl/`), frozen at commit `b4207be`, with one change after freeze: the BIST
  stage beside each macro port (`02ea48d`, `2f04e38`; reason in `runs/r16_bist_stage.rst` and the
  specification, Memory BIST), reviewed by a reader who had no part in it (design review, B1 and B2).
- Chip testbench with twelve runs, passing on RTL and on the final netlist; coverage and mutants in CI; the
  BIST fault simulation in CI and in `make signoff`.
- Constraints for the three modes and the flow (`constraints/`), sign-off configuration (`signoff/`).
- The flow from synthesis to the filled GDS (`flow/`, `Makefile`) and the hand-off views (`make handoff`,
  run by `make signoff`), each read back by a check that fails on a bad input in `tests/cases/`.
- The pad list (`doc/pad_list.csv`, from run 17) and the IR and current density record of run 17.
- Clock pin slew (run 16: 165 ps; run 17: 112.9 ps, with a leaf buffer for each lone sink).
- The reset crossing into a lockup latch (run 16), closed by a scan stitch that lets no synchronizer first
  stage end a tree's run (run 17).
- Current density at the columns' busy period (probe on run 16: 1.045; run 17: 0.955), with TopMetal1 at
  50.4 um over the logic.
- The ECO's parasitics: it reads each corner's capacitance since `7362383`, and its extraction read run 17's
  worst setup path exactly as sign-off did (-1.507 ns against run 16's +0.040 ns where sign-off read -0.321).
- CI on a clean clone: 21.5 minutes at `8a8fc54`, beside a routing trial on the same machine. The flow's make
  now runs serially under `make ci`'s `-j3`, which had started two synthesis runs at once for one rule's two
  targets and failed a dry run at `d425255`.

Open (`signoff/pending`, and below):
- Run 20: setup misses by 0.036 ns on one endpoint in `func` and `bist`, column 0's `product2_first` into
  `accumulator[38]`. The ECO had upsized that path's last gate and read +0.209 ns; it then routes every signal
  net again, and the new routes cost the path 0.245 ns, 31 fF of it on the launching register's net, which no
  edit touched. Since `67a2270` the ECO repairs setup to 0.3 ns and the global-route repair to 0.1 ns. Run 18's
  miss (-0.047 ns, a BIST compare register 170 um from its gate) is closed by `64c48a4`: run 20's worst
  compare endpoint reads +0.178 ns.
- Run 20: clock pin slew at the typical corner reads 195.9 ps on three registers of column 0's `result_clk`,
  which hang 205 um from their leaf buffer on a leaf net that the lone-sink rule did not take. Since `67a2270`
  such far sinks get a leaf buffer of their own (trial t21 at the tree stage: three groups, all on that clock).
- Run 21, a `make signoff` at `67a2270` that carries both fixes, has not finished.
- Run 17 (no longer the newest figure): setup missed by 1.507 ns on 471 endpoints in `func` and `bist`. The ECO's fanout repair counted the antenna
  diodes that the router had added and split 12 nets behind `sg13g2_buf_1` buffers whose new nets it could
  not time; the core reset's branch to the TDM transmit FIFO lost 1.5 ns once routed, and run 16's miss went
  through two such buffers too. Since `ede4ea8` the diodes leave their nets during that repair (trial t17e:
  no fanout violation, that branch +0.419 ns in the ECO's view). The BIST compare at `u_slot_up` (-0.196 ns)
  and column 0's accumulator (-0.596 ns) came to the ECO unrepaired, because every repair before it
  estimates both corners with nominal capacitance; since `0af20b2` the global-route repair scales each
  corner's capacitance (trial t17g: +0.005 ns in that view). Run 18 took both; its one miss is listed above. This is the third
  cause found in the setup class (run 15: the BIST compare, closed by the RTL change; run 16: the ECO's
  nominal parasitics, closed by `7362383`).
- `u_pad_vss_w0` has no joint of its own to the VSS ring in run 17 (pdngen cuts it 2 um short at the ring's
  corner, silently); it feeds along the pad ring's rail. Since `befe482` the pad joint script completes it and
  the supply check fails without it; runs 18 and 20 took it and their grid checks passed. The busiest core supply pads carry up to
  19.3 mA at 1.25 times the busy period's power, above the 14 mA that the specification plans.
- `routing:top_layer` stands as a tool row: the check counts the signal ports on the bond pads' TopMetal2.
  The floorplan check holds every signal wire of the core to Metal5 instead. Tried again in run 20: the same
  34 ports.
- The kit's extra DRC rules are left out of sign-off, as a release run does above 10,000 cells; they found
  nothing on run 05's layout. The stricter antenna deck was not run.
- Metal1 inside cells' pins, which the current density check leaves out, reads up to 1.325 of the derated
  limit at the busy period (run 17). It stays a listed weakness.
- The global-route repair runs hold with both corners loaded and stops on the mixed view's artefact (319 s in
  run 17, 944 s with the corner capacitance of trial t17g; in run 20 its setup and hold repair took 717 s).
- Mutants 13, 17 and 27 survive: no test at the chip's pins can tell them from the design (the scan input of a
  test mux, a hold branch after the last sampled bit, one address bit inverted at every access). The scan
  shift simulation covers the first on the netlist.
- Three cases where the RTL's BIST differs from the specification's wording (design review, D1 to D3): the
  line side's slot buffer port is not held off during BIST, a domain reset after BIST clears that domain's
  part of the result, and only the unfinished side runs again. The RTL is kept as it is, and `test=bist`
  asserts each at the pins: extract slots during the core side's run make good macros fail, each domain's
  reset clears its part of the result, and a restart during the line side takes the line side's 2,569 edges
  alone. Insert slots during BIST are exercised, but only their CRC is checked.
- Runs of the bench on RTL from Verilator's random initial values (`+verilator+rand+reset+2`) must be built
  with `--x-initial-edge`. `rst_n` is low from time zero, so a two-state simulator sees no falling edge on
  it; the TDM domain, whose clock the divider holds high during the line reset, then keeps its random
  power-up state, and `tdm_dout` shows it at 1,061 ns. With the option, seeds 2, 5 and 7 pass all twelve
  runs. The four-state simulation and sign-off's gate-level runs from random starts clear these flops at
  time zero.
- Release 1.0 (a `make signoff` at the release commit and `signoff run --release`) has not been run.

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
  and runs the sign-off command, and beside it the hand-off views and the project's own checks.
- `make handoff` writes the hand-off views of the final database to `build/kenora/handoff` and checks each
  (integration notes, Hand-off views); `make check-handoff-cases` shows each check failing on its bad input.
- `make pad-list` writes the pad list from the final database to `build/kenora/pad_list.csv`.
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
