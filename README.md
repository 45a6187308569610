# Kenora-ABN

Kenora-ABN is one node of a daisy-chained automotive audio bus, built as a complete 64-pad chip in IHP
SG13G2. It passes every bus bit from the A side to the B side and back with a fixed latency of four line
cycles, extracts and inserts the slots that the bus main node assigns to it, decimates sixteen PDM
microphones to 24-bit 48 kHz samples on two MAC columns, and exchanges audio with a two-lane TDM port. The
core runs at 133 MHz; the line clock is 49.152 MHz.

![Routed chip, release 1.3 (run 48's final database, `make signoff` at `dc57a3f`; run 49 rebuilt that layout, by its recorded figures, and no picture of it was committed): pad ring, slot buffers at the north centre, two MAC columns on the east with 250 um bands, keep-out at the southeast (flow target `kenora-image` with `IMAGE_STAGE=6_final IMAGE_WIDTH=800`)](runs/r48_routed.png)

## Releases

No release is **signed off**. The sign-off runs of releases 1.0 and 1.1 end in SIGNOFF OPEN on one open item
that is the command's own (the `routing:top_layer` 'tool:' row), and each release run fails on that item
alone, since a release leaves nothing open. Release 1.2's layout (run 34) meets its power goal, and its
sign-off fails on two items, output hold on one TDM output and slew on two macro pins (below); run 35, with a
fix for the first, did not reach sign-off. Release 1.3's first layout (run 36) failed sign-off on one antenna net,
hold at 14 macro pins and one line output, and 6 slew and capacitance pins. Its layout now is run 49: `make gds`
from an empty build folder at `9d221de`, which rebuilt run 48's layout (run 36's routes, the ECO stage with a
reroute allowance at the slot buffers and the ECO's mend in three rounds with every unedited wire held) with every
recorded figure the same, and `make signoff` at `ef59dd0` in that build, whose seal ring and fill keep Activ and
GatPoly fill 1.1 um from the macros' and pads' outlines. Run 48's filled GDS broke the kit's fill rules AFil.d and
GFil.e beside the SRAMs (353 and 539 markers on run 49's layout with the same fill), and the sign-off command's
DRC passed it; run 49's has no marker of the kit's fill rules (`make kit-drc`, an own check). Run 49's sign-off
passes every check but the command's own `routing:top_layer` row (below), and the hand-off views and the own
checks pass; release 1.3 is not signed off, since only SIGNOFF PASS is.

Main builds release 1.3: release 1.2 (a new base revision from synthesis with release 1.1's function and clock
gates on every register bank that holds, to take at most 75.0 mW in the workload's peak window) with three
mends at the pins, the switch of `CONTROL.b_enable`, the slot buffer catch-up after BIST or a core reset, and
the frame that `MAC_CYCLES` counts, and with `bist_en` checked as an asynchronous input. Release 1.1's RTL and
bench patches are folded into `rtl/`, `tb/` and `tests/`, and the bench (`tb/kenora_tb.sv` and its data in
`tests/cases/`) is locked as release 1.1's, so `signoff lock` compares it. Releases 1.0 to 1.2 are rebuilt
from their release commits with the commands in the table.

| release | what it is | commit | run | verdict | rebuilt by |
|---|---|---|---|---|---|
| 1.0 | the chip, from synthesis to the filled GDS on its frozen outline | run 21 at `67a2270`, sign-off at `4e1d349`; rebuilt at `6299dd9` (run 22, clean clone) and `1622bdb` (run 23) | `make signoff` from an empty build folder (runs 21, 22, 23) | `SIGNOFF OPEN kenora (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`; `--release` on run 21: `SIGNOFF FAIL kenora (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults` | `git checkout 1622bdb`, then `make signoff` |
| 1.1 | a functional ECO on release 1.0's routed database: the line side's port A accesses are held off during memory BIST, so that slots may be assigned at any time | run 28 at `984f302`; release run at `8bbc413` (adds run 28's recorded figures) | run 28, `make signoff-eco` from an empty ECO build folder beside run 23's build | `SIGNOFF OPEN kenora-eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record`; `--release`: `SIGNOFF FAIL kenora-eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults` | `git checkout 8bbc413`, then `make signoff` (or `make gds`) and `make signoff-eco`; from an empty build folder `make signoff-eco` alone stops, because its layout stage hashes release 1.0's GDS stage before that stage is built |
| 1.2 | a new base revision from synthesis with release 1.1's function, clock gates on the register banks that hold, the BIST logic gated off outside BIST and the CIC's state kept per microphone | run 34: `f31f6e0` to the routes, ECO stage and sign-off at `dc1c8e6` | run 34, `make signoff` from an empty build folder | `SIGNOFF FAIL kenora (not signed off): 26 passed; failed: slack, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record`; no release run | `git checkout c3d81d4`, then `make signoff` |
| 1.3 | release 1.2 with the `b_enable` switch on the A count's wrap, the catch-up leaving extract slots of rows up to the A index alone, `MAC_CYCLES` counted between quarter 1 arrivals and sent every frame, and `bist_en` under the synchroniser scheme | run 49: `make gds` from an empty build folder at `9d221de` (run 48's layout rebuilt, every recorded figure the same); the seal ring and fill, sign-off, hand-off views and own checks by `make signoff` at `ef59dd0` in that build, whose earlier stages hash the same at main | run 49, `make signoff` (run 48 at `dc57a3f`: the same verdict on a GDS whose fill broke AFil.d and GFil.e; run 36: `SIGNOFF FAIL kenora (not signed off): 25 passed; failed: antenna, slack, electrical; open: routing`) | `SIGNOFF OPEN kenora (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`; `make signoff` ends with status 0; no release run | `make signoff` at main, which builds from synthesis with the ECO stage and the mend's three rounds |

Release 1.0 is built from synthesis to the filled GDS on its frozen outline, a 1,780 um core on a 2,541 x
2,541 um die (6,456,681 um2, the locked outline goal). Run 21 is its closing `make signoff`, from an empty build
folder at commit `67a2270`, with its sign-off step at `4e1d349`, which changes only `signoff/pending` and
documents (record `runs/r21_closing_run.rst`). Every check but one passed: setup is met by 0.222 ns, hold by
0.079 ns, clock pin slew reads 111.0 ps, and routing, DRC, LVS, antenna, IR and power pass. The open item is
`routing:top_layer`, which counts the 34 signal ports on the bond pads' TopMetal2; the floorplan check holds
every signal wire of the core to Metal5 instead, and passed. The project's own checks all pass (scan shift 8
chains, four-state, BIST faults 779 runs, clock trunks 0 of 567 short, floorplan, current density 0.952), and
every hand-off view passed its check. Run 22 (a clean clone at `6299dd9`, no lock folder) rebuilt the same
databases byte for byte, and run 23 (at `1622bdb`, the lock check run) the same figures and verdict.
`runs/signoff.csv` held run 21's recorded figures under `kenora` up to `8bbc413`; it now holds run 33's.

Release 1.1 is release 1.0 with one functional change, made as an ECO on run 23's final database (record
`runs/r25_release_1_1_eco.rst`): the patches in `eco/` at its release commit (folded into the sources since
`afcb6e4`) change the RTL and the bench, the resynthesised logic is
copied into the routed chip, the new registers take their scan twins and join a clock leaf and a scan chain,
only the new cells are placed, with every other cell locked, and only the edited nets are routed, with every
other wire held. Run 28 built it with `make signoff-eco` from an empty ECO build folder at `984f302`: 42 changed
endpoints, 167 cells added (162 from the patch, 5 repair buffers), 130 removed, 0 start cells moved, 284 edited
and 50 released nets routed with 53,361 held nets unchanged, 464 nets rerouted. Every check but the tool row
passed: equivalence with the resynthesised patched RTL, the bench on the ECO's netlist (24 of 24), frozen (0
changes outside its list) and goals, setup +0.221 ns, hold +0.079 ns, clock pin slew 111.29 ps, DRC, LVS, IR
0.42%, 93.77 mW; the own checks all pass (scan shift 8 chains and 2,554 shift cycles, four-state, BIST faults
918 runs, clock trunks, floorplan, current density 0.952) and every hand-off view passed its check.
`runs/signoff.csv` holds its recorded figures under `kenora-eco`. The kit's extra DRC rules ran once on its GDS,
through the sign-off command with `extra_rules` on for that run alone (`make eco-extra-rules`,
`signoff/kenora_eco_extra.toml`): 863 rules and density, no marker, 2,541 s on five threads (run 28's build, at
`8bbc413`).

Release 1.2 is built from synthesis on release 1.0's outline, pad ring, macro placement, keep-out and power
grid, with 176 clock gates (specification, Clock gating): the core engine, scheduler, FIFO storage, framers,
TDM buffers, line port and sequencer hold behind gates in place of enable muxes, the BIST controllers and port
stages are gated off outside BIST, and the CIC keeps each microphone's state in place behind its own gates
instead of rotating all 2,176 flops on every line edge. The changes come from run 29's analysis of release
1.1's power (record `runs/r29_power_analysis.rst`), were read by a reviewer who had no part in them (design
review, G1 to G4), and are checked by the locked bench, an extra bench for two surviving mutants, and a check
of every gate's clock activity in the workload (`tests/gate_activity.sh`). Runs 32 and 33 built it without a
working ECO stage (record `runs/r30_release_1_2.rst`): setup -0.509 ns on the TDM word register's path, hold
and output hold misses and 21 electrical items. Run 34 is its `make signoff` from an empty build folder, at
`f31f6e0` to the routes and `dc1c8e6` from the ECO stage on (record `runs/r34_release_1_2_closing.rst`), with
the TDM word registered beside each slot buffer, the gated trees' wide clock nets split and the ECO stage
complete. **Power in the peak window is 57.68 mW**, against 93.77 mW for release 1.1 and the goal of 75.0 mW.
Setup is met in every mode (+0.077 ns, `shift` +1.153 ns), hold on every register, and capacitance and
fanout everywhere. Release 1.2 is **not signed off**: output hold on `tdm_dout[0]` against the forwarded
`tdm_bclk_out` reads -0.107 ns at the fast corner, and two BIST pins of `u_slot_dn` see 0.724 and 0.666 ns of
slew against the macro's 0.595 ns at the slow corner; both stand in `signoff/pending` (Open, below). DRC, LVS, antenna,
IR drop (0.32%), current density (0.592), clock pin slew (104.77 ps), the gate-level runs, the own checks and
every hand-off view pass.

Release 1.3 mends three faults that release 1.2 showed at the pins (record `runs/r36_release_1_3.rst`). Clearing
`CONTROL.b_enable` started the first originated upstream superframe two line cycles late, with a broken sync
word, the wrong row and zero written over extracted words; `b_enable` now switches as the A bit counter wraps,
stage by stage, and framer B waits for bit 16 of a stream taken up part way. The catch-up after BIST or a core
reset wrote zero over extract slots that the line side had just filled; it now writes extract slots only in the
two rows ahead of the A index. `MAC_CYCLES` read up to 1,197 after a line clock gap and 0 after a line reset; it
now counts a frame between quarter 1 arrivals, in the columns' idle time, and is sent every frame (1,055 with
two columns). Each mend has a run of the extra bench that fails on release 1.2's RTL and passes on release 1.3's
(`b_enable_switch`, `bist_catchup`, `mac_cycles_reset`). `bist_en` is no longer held by case analysis in `func`
and is checked under the synchroniser scheme (crossings 20 of 20). Its layout (run 48) and what its sign-off leaves
open are given at the head of this section and in the release table.

Every figure of the first table below is run 21's (commit `67a2270`), of release 1.0, unless its row says otherwise.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, every mode, slow corner, extracted | WNS >= 0 | +0.222 ns in `func` and `bist` (`u_slot_dn` `B_DOUT[28]` to `u_core_engine/tdm_tx_data[28]`); worst BIST compare +0.303 ns; `shift` +1.586 ns | run 21 (run 20: -0.036 ns; run 18: -0.047 ns) |
| hold, every mode and corner | >= 0 | +0.079 ns at the fast corner | run 21 |
| line, TDM and microphone ports | met against their pins | met (slack check, 63 of 63) | run 21 |
| slew and capacitance | Liberty and SDC limits | none over (electrical check, 28 of 28) | run 21 |
| clock pin slew at typical | <= 150 ps | 111.0 ps | run 21 (run 20: 195.9 ps) |
| structure, exceptions, constraints | pass | pass | run 21 |
| clock domain crossings | pass | pass | run 21 |
| pass-through latency | <= 5 line cycles | 4 | run 21, bench |
| MAC cycles a frame, busiest column | <= 1,152 | 1,056 | run 21, bench |
| line and branch coverage | >= 90% each | 99.13%, 98.98% | run 21 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30 (90%), 20 of 20 | run 21 |
| bench runs on the final netlist (R5 to R9) | pass | 24 of 24 | run 21, gatesim |
| equivalence and RTL comparison | pass | pass | run 21 |
| BIST: every macro port tested, a fault caught | every stuck read bit | 768 of 768 caught; 10 aborted and restarted runs pass | run 21, `tests/bist_fault.sh` (779 runs) |
| power in the peak window | - | 93.73 mW | run 21 |
| supply pins on their nets | all | all (grid check passes) | run 21 |
| static IR drop per rail | <= 1.6% at workload power | 0.42% VDD, 0.37% VSS | run 21 |
| supply current density at 1.25 x peak | < 0.35 x LEF DC limit | 0.952, none over | run 21, `tests/check_em.py` |
| clock trunks above leaf level | double width | 0 of 567 short | run 21, `tests/check_clock_trunks.tcl` |
| utilization of the free area | 52 +- 3% | 51.5% | run 21, `flow/check_floorplan.tcl` |
| pads in the specification's order | all 64 | all 64 | run 21, `flow/check_floorplan.tcl` |
| routing | no overflow, no markers | 0 router markers, 0 antenna; top layer open (tool row) | run 21 |
| DRC (main rules and density) and LVS | no markers | DRC: no marker; LVS pass (26 of 26) | run 21 |
| scan | eight chains flush | 8 chains, 2,552 shift cycles | run 21, `tests/scan_shift.sh` |
| hand-off views | each checked | all pass (abstract, three timing models, netlists, parasitics, constraints); 16 ports without a timing arc | run 21, `make handoff` in `make signoff` |

Release 1.1 (run 28 at `984f302`) against the same targets, where it differs from release 1.0 or is its own:

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, every mode, slow corner, extracted | WNS >= 0 | +0.221 ns in `func` and `bist` (the same path as release 1.0); `shift` +1.573 ns | run 28 (run 27: +0.024 ns) |
| hold, every mode and corner | >= 0 | +0.079 ns at the fast corner | run 28 |
| clock pin slew at typical | <= 150 ps | 111.29 ps | run 28 (run 25: 160.33 ps) |
| equivalence with the resynthesised patched RTL, RTL comparison | pass | pass (6 of 6; 7 of 7) | run 28 |
| bench on the ECO's netlist | pass | 24 of 24 | run 28, gatesim |
| frozen start (ports, pins, pin order, outline, placement, clock tree) | unchanged but for the listed cells | 0 changes outside 130 removed cells and 3 new registers | run 28 |
| ECO goals: cells moved, added, removed, nets rerouted | 0, <= 190, <= 130, <= 507 | 0, 167, 130, 464 | run 28 |
| power in the peak window, static IR drop, current density | -, <= 1.6%, < 0.35 x LEF | 93.77 mW, 0.42% VDD and 0.37% VSS, 0.952 | run 28 |
| DRC (main rules and density) and LVS | no markers | DRC: no marker; LVS pass (26 of 26) | run 28 |
| scan | eight chains flush | 8 chains, 2,554 shift cycles | run 28, `tests/scan_shift.sh` |
| hand-off views | each checked | all pass | run 28 |

Release 1.2 (run 34, `make signoff` from an empty build folder, `f31f6e0` to the routes, `dc1c8e6` from the ECO
stage on) against the same targets, with the power goal that it adds:

| target | limit | measured | run |
|---|---|---|---|
| power in the peak window | <= 75.0 mW (goal) | 57.68 mW (release 1.1: 93.77; run 33: 58.05) | run 34 (run 29 for release 1.1) |
| core clock setup, every mode, slow corner, extracted | WNS >= 0 | +0.077 ns in `func` and `bist` (core reset recovery at `u_slot_dn/u_bist_b/port_men`); `shift` +1.153 ns | run 34 (run 33, no ECO stage: -0.509 ns; release 1.1: +0.221 ns) |
| hold, every mode and corner | >= 0 | registers met (`shift` +0.009 ns); output hold -0.107 ns on `tdm_dout[0]` against `tdm_bclk_out` (4 of 10 endpoints) | run 34 |
| slew, capacitance, fanout | Liberty and SDC limits | 3 of 27 items over: slew at `u_slot_dn` `B_BIST_MEN` 0.724 ns and `B_BIST_REN` 0.666 ns against 0.595 ns, slow corner, in three modes | run 34 (run 33: 21 of 28) |
| clock pin slew at typical | <= 150 ps | 104.77 ps | run 34 |
| crossings | pass | 19 of 19 | run 34 |
| static IR drop, current density | <= 1.6%, < 0.35 x LEF | 0.32%, 0.592 (Metal1 inside pins, not judged: 1.002; release 1.0: 1.371) | run 34, `tests/check_em.py` |
| utilization of the free area | 52 +- 3% | 53.4% | run 34, `flow/check_floorplan.tcl` |
| DRC, LVS, antenna | no markers | none; LVS 26 of 26 | run 34 |
| line and branch coverage | >= 90% each | 99.05%, 98.89% | run 34 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30 (90%), 19 of 20 (95%) with the extra bench | run 34 |
| bench runs on the final netlist | pass | 24 of 24 | run 34, gatesim |
| scan | eight chains flush | 8 chains, 2,566 shift cycles | run 34, `tests/scan_shift.sh` |
| clock gates | each within its workload ceiling | 176 of 176 | `tests/gate_activity.sh`, run 34 |
| hand-off views | each checked | all pass | run 34 |

Release 1.3 (run 48: run 36's routes, from an empty build folder at `b262623`, route stage at `82193ee`; then
`make signoff` at `dc57a3f`; run 49: the same layout from an empty build folder at `9d221de`, with the mended
fill, `make signoff` at `ef59dd0`) against the same targets, where it differs from release 1.2. Run 49's sign-off
read every figure below as run 48's did, but for the rows that name run 49:

| target | limit | measured | run |
|---|---|---|---|
| power in the peak window | <= 75.0 mW (goal) | 57.73 mW | run 48 |
| core clock setup, every mode, slow corner, extracted | WNS >= 0 | +0.248 ns in `func` and `bist` (`u_hist1` read into `u_bist/group_mismatch[10]`); `shift` +1.595 ns in run 49 (run 48's record gives +2.071 ns; not compared further) | run 48, run 49 |
| hold, every mode and corner | >= 0 | +0.053 ns at the fast corner (`u_slot_dn/u_bist_b/port_address[4]` into `B_BIST_ADDR[4]`, every mode); output hold +0.292 ns on `b_tx` | run 48 (run 36: -0.049 ns at 14 `A_BIST` pins, `b_tx` -0.012 ns) |
| slew, capacitance, fanout | Liberty and SDC limits | 28 of 28 items pass | run 48 (run 36: 12 of 28 items over) |
| antenna | no violation | none | run 48 (run 36: 1 net) |
| clock pin slew at typical | <= 150 ps | 94.40 ps | run 48 |
| crossings | pass | 20 of 20, `bist_en` under the synchroniser scheme | run 48 |
| MAC cycles a frame, busiest column | <= 1,152 | 1,055 | run 48, bench |
| static IR drop, current density | <= 1.6%, < 0.35 x LEF | 0.28% VDD, 0.27% VSS; 0.810 | run 48, `tests/check_em.py` |
| utilization of the free area | 52 +- 3% | 53.2% | run 48, `flow/check_floorplan.tcl` |
| DRC, LVS | no markers | none; LVS 26 of 26; 0 of 53,125 signal nets open | run 48, run 49 |
| the kit's fill rules on the filled GDS (own check, `make kit-drc`) | no markers | none (run 48's fill on run 49's layout: 353 AFil.d, 539 GFil.e) | run 49 |
| the kit's main and extra rules along every SRAM's outline and a pad cell's core-facing edge on each side (`make kit-drc-windows`) | no markers | PASS, 36 of 36 strips without a marker (24 min, twelve at a time); the only markers left out as the kit cell's own were `metal1_pin_Offgrid` inside the SRAMs, 12 in each of 12 strips | run 49 |
| line and branch coverage | >= 90% each | 99.06%, 98.91% | run 48 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 19 of 20 (95%) with the extra bench; locked bench alone 24 of 30 (80.0%) | run 49 (run 48: 27 of 30; locked bench alone 25 of 30) |
| bench runs on the final netlist | pass | 24 of 24 | run 48, gatesim |
| scan | eight chains flush | 8 chains, 2,568 shift cycles | run 48, `tests/scan_shift.sh` |
| clock gates | each within its workload ceiling | 176 of 176 | run 48, `tests/gate_activity.sh` |
| hand-off views | each checked | all pass | run 48 |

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
- The reset crossing into a lockup latch (run 16), closed by a scan stitch that lets no synchronizer first
  stage end a tree's run (run 17).
- Current density at the columns' busy period (probe on run 16: 1.045; run 17: 0.955; run 21: 0.952), with
  TopMetal1 at 50.4 um over the logic.
- The ECO's parasitics: it reads each corner's capacitance since `7362383`, and its extraction read run 17's
  worst setup path exactly as sign-off did (-1.507 ns against run 16's +0.040 ns where sign-off read -0.321).
- CI on a clean clone: 21.5 minutes at `8a8fc54`, beside a routing trial on the same machine. The flow's make
  now runs serially under `make ci`'s `-j3`, which had started two synthesis runs at once for one rule's two
  targets and failed a dry run at `d425255`. A dry run at `9738310` took 9.1 minutes beside run 21.
- Setup (run 15: -1.084 ns; run 16: -0.321; run 17: -1.507; run 18: -0.047; run 20: -0.036; run 21:
  +0.222 ns), closed cause by cause: the BIST compare beside each macro (RTL change, run 16), each corner's
  parasitics in the ECO (`7362383`) and in the global-route repair (`0af20b2`), the antenna diodes set aside in
  the ECO's fanout repair (`ede4ea8`), each compare register on its gate (`64c48a4`), and setup margins of
  0.1 ns in the global-route repair and 0.3 ns in the ECO for the ECO's new routes (`67a2270`). Records
  `r16_bist_stage.rst`, `r17_corner_parasitics.rst`, `t17e_eco_diodes.rst`, `t17g_corner_rc.rst`,
  `t19a_compare_place.rst`, `r20_compare_place.rst`, `r21_closing_run.rst`.
- Clock pin slew at typical (run 16: 165 ps; run 20: 195.9 ps; run 21: 111.0 ps): a leaf buffer for each lone
  sink on a branch net (`57d9a40`) and for each group of far sinks on a leaf net (`67a2270`).
- Hold at every corner in every mode (run 17: -0.0002 ns; run 21: +0.079 ns), repaired at the fast corner alone
  at the tree stage and in the ECO's selection.
- The pad list (`doc/pad_list.csv`) and the IR and current density record (`runs/r21_ir_em.rst`), from run 21.
  The record was rewritten after its script was found to miss both joints at `u_pad_vss_w0`. Both carry
  current (VSS 6.04 mA, VDD 4.26 mA), each rail's joints carry its 71.88 mA, and the script now fails when
  they do not (`make ir-record-case` shows it failing on a current file without one joint).
- The specification's current budget, derived from run 21's peak window in place of the first estimate: the
  busiest pad (`u_pad_vss_e0`) takes 17.9 mA at 1.25 times, and the narrowest joint drawn (9.00 um, 20 cuts)
  carries 2.8 times that in TopMetal2 and 3.9 times in TopVia2. The current density check passes.
- The kit's extra DRC rules on the released layout: run once on release 1.1's GDS (run 28's build) through the
  sign-off command with `extra_rules` on for that run alone; 863 rules and density, no marker, 2,541 s on five
  threads (record `runs/r25_release_1_1_eco.rst`, Release run and the kit's extra rules).
- Release 1.0 rebuilt by run 23 (`make signoff` from an empty build folder at `1622bdb`, on this machine, with
  the lock check run): the same figures and verdict as run 21. CI on a clean clone with an empty home and no
  lock folder passed in 8.4 minutes at `fbb36b8`, in 8.0 minutes at `903bfe3` and in 9.4 minutes at `a832fb1`
  (the scripts of release 1.1's run 28), with the patched bench of release 1.1. A first dry run at `a832fb1`
  failed on the sign-off command's bench folder (`FileNotFoundError` on `compile.log`), since a CI run stopped
  before it had left its `make ci` running in the same clone folder; the second ran alone and passed.
- Release 1.1's RTL and bench patches (`eco/rtl.patch`, `eco/tb.patch` at `8bbc413`, folded since `afcb6e4`; specification, Memory BIST, Port A
  hold; interface, Memory BIST; design review, D1), reviewed by a reader who had no part in them (design
  review, E1 to E4; E1 fixed in the RTL, E2 to E4 in the documents, each with a bench step). With the patched
  RTL, `test=bist` keeps `bist_fail` low with four extract slots written during BIST, and the BIST fault
  simulation catches every stuck read bit (918 runs, 139 of them with slot traffic). Mutant 24
  (`port_a_idle` never reset) had survived the patched bench; a step with a chip reset while `a_clk` is stopped
  during BIST now catches it (`6fee3ea`).
- Release 1.1's ECO flow, one make target from a clean checkout beside release 1.0's build (`make
  signoff-eco`): patch (`flow/eco_patch.py`), placement with every start cell locked (`flow/eco_place.tcl`),
  routing of the edited nets with every other wire held, in rounds, with antenna repair
  (`flow/eco_route.py`), fill and checks (`flow/eco_finish.tcl`), the frozen table generated from the ECO's
  lists and checked against them (`flow/eco_frozen.py`, shown failing on a table of another layout), GDS with
  seal ring and fill, hand-off views, and its own sign-off configuration (`signoff/kenora_eco.toml`) with the
  locked limits, a `[frozen]` table starting from release 1.0's final database, and goals on cells moved,
  added and removed and nets rerouted. The new registers take their scan twins, join a leaf net of their
  clock tree and split a scan link on that leaf (`ada9468`), and the placement step's repair uses no
  `sg13g2_buf_1`, `buf_2` or delay cell (`984f302`). The committed frozen table is written from run 27's lists,
  which run 28's patch repeats, so `make signoff-eco` runs from a clean checkout to its verdict.
- Release 1.1 (run 28, `984f302`): sign-off OPEN on the tool row alone and the release run FAIL on it alone
  (Releases above); frozen check and goals passed (0 cells moved, 167 added, 130 removed, 464 nets rerouted);
  run 25's clock slew miss (160.33 ps, a synchronizer stage on a branch net above the leaves) and its three
  unscanned flops are closed by the clock leaf and scan stitching of `ada9468`, and run 27's setup cut to
  +0.024 ns by the weak repair buffers of `984f302`.

- Release 1.2's base (`afcb6e4`): release 1.1's patches folded into the sources, the bench locked as release
  1.1's (`signoff lock`: 7 of 7 locked files unchanged), the port A idle crossing in the common sign-off
  configuration, and `make ci` without a patched bench. The ECO flow stays for the next change on release
  1.2's database, with `eco/` empty until then.

- Release 1.2's power analysis (run 29, `runs/r29_power_analysis.rst`): release 1.1 rebuilt at `8bbc413` gives
  93.77 mW again; its power by unit and group (`flow/power_units.py`), each register bank's use of its clock
  edges (`make register-activity`), each clock tree's buffers, dummy loads, sinks and wire capacitance
  (`flow/clock_trees.py`), and the cause of the 5,659 tie cells (3,456 resets of flops that the kit only has
  with a reset, about 1,700 constant compressor inputs that kept hierarchy does not fold, and the macros' tied
  pins).
- Release 1.2's RTL: 174 clock gates through `clock_gate` (176 with the TDM word's two since `f31f6e0`), each with its test enable on `scan_en`, the BIST
  logic gated off outside BIST, and the CIC's state kept per microphone (outputs cycle-exact against the ring
  version). The locked bench passes all twelve runs; coverage and the mutant bars pass with the extra bench
  (`tests/kenora_extra_tb.sv`, runs `insert_resume` and `scan_clocks`, which catch two survivors of the new
  draw); `tests/gate_activity.sh` checks every gate's share of its clock edges in the workload against a
  ceiling from the specification and fails when a gate is held open (`make gate-activity-case`).
- The design review of the gating (G1 to G4): the trunk nets that overflowed the channel between the slot
  buffers in run 30 are doubled in width alone, and the gates' enable nets no longer take the trunk rule
  (`2861f15`).
- CI on a clean clone with the release 1.2 RTL: passed in 17.4 minutes at `7f5d5bd`, beside run 32, in 15.2
  minutes at `484d686`, in 30.4 minutes at `4c6ce06` with an empty home, beside run 35's ECO stage on ten
  threads, and for release 1.3 in 20.4 minutes at `6b8742c`, 17.3 minutes at `58d2a20`, 17.2 minutes at
  `30c4947` (beside run 37's mend), 15.4 minutes at `d4d4779` and 15.8 minutes at `b5993e4` (beside run 43's
  sign-off), each with an empty home; the commits after `b5993e4` change the mend stage, which CI does not run,
  the run records, `signoff/pending`, `runs/signoff.csv` and the README.
- The TDM transmit word (run 33: -0.509 ns over about 680 um of wire behind the slot buffers' read pins): each
  slot buffer's read data goes into a register of its own beside the macro, behind its own clock gate, and the
  select follows the registers (`f31f6e0`; specification, Clock gating). Run 34's worst setup path is elsewhere
  (+0.077 ns).
- The gated trees' wide clock nets (run 33: eleven roots driving 16 loads against the fanout limit of 8):
  `flow/post_cts.tcl` gives each run of up to eight loads after the first a copy of the driver on the same
  input net (`f31f6e0`). Fanout passes in run 34.
- The ECO stage on release 1.2's congested channel: its global route keeps overflowing guides for the detailed
  router (`28a2d18`), and its antenna rounds allow congestion as well (`dc1c8e6`; run 32 had stopped on
  GRT-0232 and a trial on its database on DRT-0352). Run 34 completes it.
- The IR and current density record reads the power window through the configuration's includes (`87c6340`;
  run 34's first record printed no window since the `[power]` table moved to the common configuration), and
  fails on a configuration without it.

- Release 1.3's three mends at the pins (`e645dab`, `b262623`, `59d7548`), each with a run of the extra bench
  that fails on release 1.2's RTL (`b_enable_switch`, `bist_catchup`, `mac_cycles_reset`); the documents'
  account of the `b_enable` switch, the catch-up and the `mac_cycles` frame; and `bist_en` as an asynchronous
  input under the synchroniser scheme (`1b35e15`), checked by run 36's crossings (20 of 20).
- The interface and the specification: seven statements made true of the design and eleven open cases closed
  (`a463cb5`).
- Run 34's slew items at `u_slot_dn`'s `B_BIST_MEN` and `B_BIST_REN`: the ECO stage puts a repair cell that
  legalization carries over 20 um back in place and frees the rows 25 um around it (`731809c`, `58d2a20`); both
  pins pass in run 36. Run 34's output hold on `tdm_dout` passes in run 36 after `7a8cc97`.
- The global-route repair no longer repairs hold, whose two-corner view stalled run 36's first attempt at
  -1.167 ns on a scan input (`82193ee`).
- The pad list, the IR and current density record (`runs/r36_ir_em.rst`) and the specification's current budget,
  from run 36's peak (57.72 mW; busiest pad `u_pad_vss_e0` at 12.01 mA at 1.25 times).
- The interface and the specification: a `CONTROL` write decoded before a line reset switches `b_enable` at the
  first wrap of the A bit counter after the reset; the divider never holds on two edges in a row and keeps the
  old target on the edge after a sync search reload; the BIST catch-up paragraph (`5cce3e3`).
- Run 36's failed sign-off items: run 48 passes antenna (0 nets), hold at every mode and corner (+0.053 ns; the
  `A_BIST` pins and `b_tx` met), and slew and capacitance (28 of 28 items). The ECO stage repairs hold at the slot
  buffers' port A with a 0.2 ns reroute allowance and puts delay cells at outputs that miss hold against the
  forwarded clocks (`275519f`, `50a6fef`, `b6bc5b3`); the ECO's mend (stage `mended`) repairs on the extracted
  result in three rounds and routes only its own nets, with every other wire held (records
  `runs/r38_eco_and_mend.rst`, `runs/r48_make_from_routes.rst`).
- Release 1.3 from `make signoff` at main: run 48 ran the ECO stage, the mend, the final report, the GDS,
  sign-off, the hand-off views (all pass) and the own checks in one build, from run 36's routes, whose stages hash
  the same at main; `make signoff` ended with status 0 (`runs/r48_make_from_routes.rst`).
- One search for a cell's larger sizes serves the ECO's antenna resize and the mend's slew and capacitance
  resize (`eco_larger_sizes`, `eco_upsize` in `flow/eco_procs.tcl`), and `eco_legalize` never frees a tie or
  dont_touch cell (`dbe3bb6`): in run 48 no tie or dont_touch cell moved between the routes and the final
  database (in run 47, 43 tie and 8 dont_touch cells had). The held-wire router releases the held nets within
  2 um of a marker that has no held net (`dc57a3f`), which cleared run 48a's last marker.
- The IR and current density record of run 48 (`runs/r48_ir_em.rst`), and the pad list from its final database
  (`doc/pad_list.csv`; the same pads as run 36's). Run 49 read the same IR drop (0.279% VDD) and current density
  (0.810) on the same layout.
- The fill beside macros and pads (record `runs/r49_fill_keep_out.rst`): Activ and GatPoly fill keep 1.1 um from
  the outlines of the pads and macros, whose insides the fill step does not read and whose NWell reaches their
  outlines (`43fa127`). Run 49's filled GDS has no marker of the kit's fill rules on the whole chip (`make
  kit-drc`, 313 s on four parts, in `make signoff`'s own checks), where the same layout with run 48's fill has
  353 AFil.d and 539 GFil.e markers. `make kit-drc-case` shows the check failing on fill near an NWell, and `make
  fill-case` holds the fill step to the fill rules on one of the chip's SRAMs and a pad cell (both in `make ci`).
- `make` from an empty build folder: run 49 built release 1.3 from synthesis to the filled GDS at `9d221de` on a
  new machine in four hours with every recorded figure as run 48's, and its stages up to the final report hash the
  same at main.

Open (`signoff/pending`, and below):
- Release 1.3 is not signed off: run 49's sign-off leaves `routing:top_layer` open, the command's own row
  (below), and no release run was made (one fails `mutants` on the locked bench alone, below).
- The mend's held-wire router releases held nets, clock nets among them (58, 19, 12, 9, 9 and 5 in run 48's
  first round; the core clock's root net in run 46, after which one TDM register read -0.027 ns of hold); the third
  round repairs the hold that such new routes move, and its own releases are read only by its extraction and hold
  view after it and by sign-off. Repair buffers that legalization carries away and cannot put back (run 48:
  `u_slot_up/wire17049`, 145.9 um) leave slew for the second and third rounds' driver resize (`wire17048` went
  to `sg13g2_buf_4` for `A_REN`).
- The ECO stage's reroute allowance (0.2 ns at the slot buffers' port A) rests on run 36's one measure of how far
  its whole reroute moves hold there (up to -0.203 ns); run 38 met it with +0.014 ns to spare at `u_slot_dn`
  `A_DIN[16]`; in run 48 sign-off reads every hold endpoint at +0.053 ns or more, and the ECO's own margin there
  was not read. Its hold buffers for those pins stand below the slot buffers, whose pins face north, so their nets
  are long; the mend's second round repairs what that leaves over the limits.
- tool: the sign-off command's DRC passed run 48's filled GDS, whose fill broke the kit's main rules AFil.d and
  GFil.e, and on run 49's it notes that the kit's extra rules were not run (a design of over 10,000 cells). The
  own check `make kit-drc` (the kit's fill rule tables on the whole chip) stands in for the fill rules and passed
  in run 49; the kit's other main rules on the whole chip rest on the sign-off command alone. No pending row is
  written, since the command reports no failed item to hold one.
- The kit's main and extra rules ran on strips along the SRAMs and four pad cells only (`make kit-drc-windows`,
  run 49 at `95a27e2`: 36 of 36 strips without a marker in 24 minutes; the only markers left out as the kit
  cell's own were `metal1_pin_Offgrid` inside the SRAMs, 12 in each of 12 strips), not on the whole chip with the
  extra rules. `tests/kit_drc_windows.sh` starts its strips in batches and waits for each batch's slowest.
- The seal ring step gives the kit's seal ring cell the die's width and height as its `w` and `l`, which on a
  test die of 1,000 x 700 um drew the ring 700 um wide and 1,000 um high; the chip's die is square, so its ring
  fits, but a die that is not square would need them the other way round.
- Mutant 9 (`u_framer_b.originate1` never reset) survived in run 49, which caught 26 of 30 drawn mutants with the
  extra bench (bar 85%: passes) and 24 of 30 with the locked bench alone, where run 48 caught it (27 and 25 of
  30). It was not looked into further.
- Run 47 (release 1.3's layout before run 48) was built stage by stage on copies of builds with older code.
- Run 37's open clock nets: the detailed router, given wires read back from a database, reads markers that are
  not there (1,449 at its first iteration on run 36's clean ECO result) and rips up clock wiring; no stage runs it
  over such wires now (`runs/r38_eco_and_mend.rst`). Run 37's route session, `flow/eco_mend_route.tcl`, which no
  stage ran any more, left the tree at `dbe3bb6`; it runs as part of `kenora-eco-mend` at `9094162`.
- The ECO stage picks out hold buffers by the repair's `hold` name prefix, and the global-route hook wraps the
  flow's `repair_timing_helper` to pass `-setup`; both follow the flow's present names.
- The hand-off SDC check now accepts a register input whose every path is bounded by `set_max_delay`; its bad-input
  case still fails, but no case of its own shows that branch rejecting an unbounded register input.
- Weaknesses of release 1.3's tests: `b_enable_switch` covers one offset of the node below and no cut response
  frame, and the even parity of `mac_cycles_reset` rests on a line reset landing inside the first frame counted
  after a core reset; `bist_catchup` covers downstream slots only. After BIST, an extract slot of rows m + 1 to n
  that a loss of lock leaves unwritten keeps what BIST left, where release 1.2's catch-up wrote zero (interface,
  Memory BIST).
- At a release run the mutant bar counts the locked bench alone, which caught 25 of the 30 drawn mutants in run 48
  (83.3%, bar 85%; the same in run 36, which draws mutants 2 to 31 and sets 0 and 1 aside) and 24 in run 49 (mutant
  9, above); with the extra bench 27 (run 48) and 26 (run 49) are caught, so `make signoff` and CI pass. Release 1.3's `scrambler_valid` drew control mutant 105, which
  `b_enable_switch` now catches (19 of 20 with the extra bench; 92 survives). The extra bench catches 8 (a line port read
  inverted, seen when an insert resumes) and 25 (a BIST gate's clock inverted at the TDM bit clock's mux). Of
  the three survivors, 6 shows only with `scan_en` high at one TDM word gate, where the RTL has no chains, and
  13 and 27 are release 1.0's (a scan output mux input, one address bit inverted at every access). The locked
  bench may not change and the design is not changed to remove a mutant, so a release run of 1.2 or 1.3 fails
  `mutants`.
- Two groups on the line clock that load through one enable stay ungated (`u_pdm_capture.pdm_bits` and the
  CIC's request group, 35 flops at one edge in 16; design review, G3).
- Power at placement with the bench's activity was tried and does not work here: a gate-level run of the placed
  netlist with the kit's Verilog models fails the bench and runs at 3 us a second, and the RTL waveform
  annotates 898 of 182,034 pins. Each change was judged by run 29's rows and by sign-off's power on the routed
  chip.
- The clock trees keep release 1.0's settings: `sg13g2_buf_8` below the root and the tree builder's dummy
  loads (run 29 counts 1,008 of them). Smaller leaf buffers and `-dont_use_dummy_load` were not tried.
- Release 1.2's four-state simulation at `0ed79b3`, run 32's commit, does not compile in Icarus, which lacks
  `inside`; `8c75f56` writes that enable as equalities, after which it passes. Run 33's own checks and sign-off
  command read the tests and the RTL from the checkout at `28a2d18`, which holds `8c75f56`. Synthesis of
  `8c75f56` differs from run 32's netlist in the sequencer's logic alone (the same function, mapped
  differently), so `make signoff` at main rebuilds a netlist that is not byte-identical to run 32's.
- `routing:top_layer` stands as a tool row, the only item open at sign-off: the check counts the signal
  ports on the bond pads' TopMetal2. The floorplan check holds every signal wire of the core to Metal5
  instead, and passed on runs 21, 28, 33, 47, 48 and 49. Tried again in runs 16, 17, 18, 20, 21, 23, 25, 27, 28, 33, 36, 38,
  43, 47, 48 and 49, and on run 47's database again at `12492e3` (sign-off version 1.6d): the same 34 ports. Release 1.1's own row, `kenora-eco:routing:top_layer`, stands in
  `signoff/pending` at its release commit.
- The kit's extra DRC rules are left out of `make signoff` and `make signoff-eco`, as a release run does above
  10,000 cells; they ran once on release 1.1's GDS (run 28: 863 rules, no marker, 42 minutes), on run 49's strips
  (above), and before that
on run 05's layout, and not on release 1.0's final GDS. The stricter antenna deck was not run.
- Metal1 inside cells' pins, which the current density check leaves out, reads up to 1.371 of the derated
  limit in the peak window (run 21; run 17: 1.325). It stays a listed weakness.
- The worst setup path, +0.222 ns in run 21, is the slot buffer's read into the TDM word register: after
  5.62 ns of macro read, a `sg13g2_mux2_2` drives 185 fF of wire to `u_core_engine/tdm_tx_data`. The ECO
  reached +0.198 ns there in its own view, short of its 0.3 ns margin, so a change of the routes can move it
  most. Placing those registers beside their read data was tried for release 1.2 (run 31) and withdrawn.
- Release 1.0's ECO stage (`flow/eco.tcl`) routes every signal net again (run 11 kept the unedited wires and had open nets), so its new routes
  change paths that it did not edit; its 0.3 ns setup margin covers the 0.245 ns that run 20 lost that way.
- The scan chains are stitched at placement, before the compare registers move onto their gates; shift timing
  is judged by sign-off in `shift` mode (met, +1.586 ns) and by the scan shift simulation on the final netlist.
- Hold is repaired at the tree stage and in the ECO stage only, each with the fast corner alone deciding which
  endpoints count; the global-route repair is held to setup since `82193ee`. Until then it repaired hold with
  both corners loaded and stopped on the mixed view's artefact (run 21: 1,032 s for setup and hold).
- Mutants 13, 17 and 27 survive: no test at the chip's pins can tell them from the design (the scan input of a
  test mux, a hold branch after the last sampled bit, one address bit inverted at every access). The scan
  shift simulation covers the first on the netlist.
- Three cases where release 1.0's BIST differs from the specification's wording (design review, D1 to D3): the
  line side's slot buffer port is not held off during BIST (release 1.1 holds it off), a domain reset after BIST clears that domain's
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
- Release 1.1, by design and stated in the specification and the interface: when `bist_en` falls during the
  line side's run, up to three core reads of port B can come before the line side's March ends (design review,
  E2); inserted slots fed from TDM in the three superframes after BIST may carry the last word taken before it
  (D1). Slot traffic during BIST is checked by `test=bist` on RTL and on the ECO's netlist (sign-off's
  gate-level runs), and by the BIST fault simulation on RTL only; the hold's margins are worked from the register
  stages, not measured.
- Release 1.1's placement step estimates the new nets from placement: in run 27 it read the core BIST start's
  two repair buffers at 180 and 110 fF where the routed nets drove 380.6 and 204.5 fF, and its slack 1.7 ns
  better than sign-off. Barring the weak buffers closed that path (run 28), but the step has no timing repair
  on routed parasitics.
- Neither release is signed off. `signoff run signoff/kenora_eco.toml --release` on run 28's build (at
  `8bbc413`) passed every check but `routing` and compared all 21 recorded figures; it printed `SIGNOFF FAIL
  kenora-eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults`.
  `signoff run signoff/kenora.toml --release` on run 21's build (at `4e1d349`)
  passed every check but `routing` (the same tool row) and compared all 21 recorded figures with
  `runs/signoff.csv`; it printed `SIGNOFF FAIL kenora (not signed off): 29 passed; failed: routing; not
  applicable: frozen, rebuilt, levels, faults`.

## Building and testing

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off tool
`signoff`, which judges the design and which no project file wraps or replaces.

- Test command (CI): `make ci`. It runs the model's self-checks, the coefficient check,
  `signoff run signoff/kenora.toml --only lock,design,bench,coverage,mutants` (with the extra bench
  `tests/kenora_extra_tb.sv`), the gate activity check, the four-state simulation and
  the BIST fault simulation (every read data bit of every macro port stuck in turn, and good macros with BIST
  stopped and restarted at each March element boundary on both controllers), and beside them the flow
  through the clock trees with its gates, the floorplan check on the clock tree database, `signoff run --early`
  on the placed database and the scan shift simulation; then the kit's fill rules on a bad layout
  (`make kit-drc-case`, which must fail on AFil.d and GFil.e) and on the seal ring and fill step's result for a
  small layout with one of the chip's SRAMs and a pad cell (`make fill-case`, which must pass).
- `make cts` builds the chip through its clock trees in `build/kenora`; `make signoff` builds the filled GDS
  and runs the sign-off command, and beside it the hand-off views and the project's own checks.
- `make kit-drc` runs the kit's DRC deck (`tests/kit_drc.sh`: the kit's `run_drc.py`, main rules, no extra
  rules or density) on the filled GDS and fails on any marker; by default only its fill tables (activfiller,
  gatpolyfiller, metalnfiller, topmetal1filler, topmetal2filler), as in `make signoff`'s own checks, and with
  `KIT_DRC_TABLES=` every table of the main rules. Its deck parts and threads are pinned (`KIT_DRC_PARTS`,
  `KIT_DRC_THREADS`), and `build/kenora/kit_drc/summary.txt` lists the markers by rule. `make kit-drc-windows`
  runs the kit's main and extra rules on strips cut out of the filled GDS along the outlines of every SRAM and of
  the pad cell nearest the centre of each side (`tests/cut_gds.py`, `tests/kit_drc_windows.sh`), where the fill
  meets cells whose insides it does not read; a marker on a strip's cut edge or wholly within the kit cell is
  listed and not judged.
- `make handoff` writes the hand-off views of the final database to `build/kenora/handoff` and checks each
  (integration notes, Hand-off views); `make check-handoff-cases` shows each check failing on its bad input.
- `make pad-list` writes the pad list from the final database to `build/kenora/pad_list.csv`.
- `make final` runs the fill cells, the ECO on the routed database (`flow/eco.tcl`, flow target
  `kenora-eco`, saved as `6_1_eco.odb` under its own stage stamp), the ECO's mend in three rounds
  (`flow/eco_mend.mk`, flow target `kenora-eco-mend`, stage `mended`, saved as `6_1_mended.odb`), the final
  report and the GDS; `make gds` adds the seal ring and fill. The mend routes only the nets that it edits, with
  every other wire held (`flow/eco_route.py`, release 1.1's held-wire router).
- Functional ECO on the final database: with a change's patches in `eco/` and its sign-off configuration in
  `signoff/kenora_eco.toml` (release 1.1's, at `8bbc413`, is the example), `make eco` builds the ECO in
  `build/eco` from the build in `build/kenora`, and `make signoff-eco` runs its sign-off command and the
  project's own checks on it. With `eco/` empty both stop at once. `python3 flow/eco_frozen.py` writes the
  frozen table from a built ECO's lists, and `openroad -python flow/eco_patch.py --check-loops` reads a
  patched database back for combinational loops.
- `make register-activity` lists each register bank of the RTL with its clock, enable and share of clock edges
  at which it changes in the workload's power window (`build/kenora/activity/register_activity.tsv`).
  `make gate-activity` runs the workload and checks each clock gate's share of its clock edges against
  `tests/cases/gate_ceilings.txt` (part of `make ci` and of the own checks); `make gate-activity-case` shows it
  failing on a gate held open.
- `openroad -python flow/power_units.py DATABASE build/signoff/kenora/power/instances.tsv` splits sign-off's
  power by unit and group; `openroad -python flow/clock_trees.py DATABASE [SPEF]` lists each clock tree's
  buffers, dummy loads, gates, sinks and wire capacitance.
- `python3 tests/gen_vectors.py` regenerates the test vectors in `tests/cases/`.
- `make ir-record RUN="run N"` writes the record of static drop, supply pad currents and current density
  of the last `make signoff` (`tests/ir_em_record.py`, with its two voltage maps) to `build/kenora/ir_record`.
  `make ir-record-case` shows the record failing when one joint's rows are taken out of its rail's current file.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | chip testbench |
| `model/` | reference model and filter coefficients |
| `tests/` | vector generator, own checks (coefficients, four-state, BIST faults, scan shift, current density, clock trunks, the kit's fill rules), the IR and current density record, `cases/` |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and hooks, placement, floorplan and timing scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, layout picture |
