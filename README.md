# Diabase-PAE phase averaging engine

The phase averaging engine (PAE) of an interferometric swath sonar
processor, in IHP SG13G2 at 115 MHz. It forms the cross-product of each
upper and lower stave sample of four interferometer pairs, rotates it by a
per-sample phasor, spreads it onto a motion-stabilized grid of 1,024 range
cells and averages it over windows of up to 16 pings. At the end of each
window it turns every cell into an unwrapped phase and a coherence figure
on one 128-bit result stream.

The engine has two levels: the partition `pae_part`, hardened once and
placed four times, with four two-port 512x32 SRAM macros each, and the top
`pae_top`, which holds the AHB-Lite register file, the clock-domain
crossing, the dump gather, the arctangent and coherence lane, range
unwrapping, the result stream and the memory BIST controller.

![Routed top, four partitions in a row above the top's strip](runs/img/r22_pae_top_eco.png)

## Status

The design is not signed off, and there is no release.

The partition `pae_part`, built from the current RTL, gives SIGNOFF PASS
with `--release` (record r24: setup +0.014 ns, hold +0.021 ns, 82.00 mW,
and the same again on the clean build of record r27), and its supply
electromigration passes at 0.815 of the allowance.

The top is not signed off with the current RTL. The clean builds of
record r28 (commit 86f144a, 7 threads) reached GDS with 0 router markers,
DRC 0 and LVS clean, but missed sign-off's hold at the slow corner
(-0.005 ns on one partition dump output), its clock slew at the typical
corner (152.94 ps against 150 ps) and flat timing (a view arc 65.4 ps off,
and skew 0.835 ns on the second build). The flow now carries a change for
each cause found (Design review, IR-39 to IR-43). The clean build of
record r30 (commit a1b11a5, 7 threads) routes the clock trunk first and
keeps it on those routes: both branches kept 1,778 um of guides through
the antenna rounds, the routed top read setup +0.434 ns and hold
+0.037 ns on the nominal extraction, and the ECO held the clock span
across both levels at 0.608 to 0.617 ns (1.058 ns on record r29). Its
ECO's second round ended at setup -0.517 ns, and its third round, the
final stage, sign-off and flat timing have not run to the end. The
partition of these builds gives SIGNOFF PASS (record r29: setup
+0.054 ns, hold +0.028 ns, 81.99 mW).

The top of the clean build of record r27 (12 threads) did not meet
timing after its ECO: the incremental global route took about 26 nets of
the register file out of the strip's full west end into the south supply
band, and the ECO's rounds ended at setup -1.377 ns and -3.602 ns. The
last top that passed sign-off with `--release` is that of record r22,
whose RTL has both defects that record r23 mended (an MBIST pass
reported after a core reset at the end of a run, and pairs a ping apart
after a stop during the stream alignment). The top's figures in the
table below are that top's unless a row names record r28.

Three of the project's own checks miss on the top of record r28: flat
timing, the clock trunk's width at pin access, and supply
electromigration, whose rail bound reaches 1.059 on one VSS Metal1 span
(record r22: 1.052 on a balanced rail chain near the middle tap). IR
drop, scan shift, four-state reset and the crossing proofs pass on that
build. Every open item is listed with its figure and cause in
`signoff/pending`. The supply EM check judges the top's rail pieces
whose currents in sign-off's table do not balance by a bound of its own
(Design review, IR-19), which does not hold near the taps (IR-27).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.695 ns (115 MHz) | setup +0.014 ns at slow, all modes (+0.107 ns in r22, before the RTL mends); +0.054 ns in `make signoff` at 7 threads | r23, SIGNOFF PASS with `--release`; r28, SIGNOFF PASS |
| Core clock, top | 8.695 ns | setup +0.451 ns at slow, all modes, on the RTL before the mends of r23; the current RTL's top has +0.077 ns in `make signoff` at 7 threads (r28) and had -1.377 ns after its ECO's first round at 12 threads (r27) | r22, SIGNOFF PASS with `--release`; r28; r27 |
| Hold, slow and fast corners | 0 ns | +0.021 ns (`pae_part`, r23), +0.034 ns (`pae_top`, r22, RTL before the mends); r28: +0.028 ns (`pae_part`), -0.005 ns at slow on one endpoint (`pae_top`), missed | r23, r22, r28 |
| Routing, DRC, LVS | no marker | 0 router markers, DRC 0 and LVS clean at both levels (top DRC without the kit's extra rules, as a release runs it above 10,000 cells); the current RTL's top of r28 has 0 router markers, DRC 0 and LVS clean, its LVS judged after the partition's run | r22, r24 (partition), r28 |
| Antennas | ratio 200 | partition 0 nets (r15, r17); top 0 nets in the flow's check and sign-off (r21); the kit's deck crediting only real diodes finds one top gate at 200.17 on `top_h` (24 up to 382.8 on `top_f` before the diodes of r21) | r15, r17, r21 |
| Throughput | one sample pair per cycle per partition | 0 input stall cycles in the workload run | testbench `workload` |
| Peak span | 34,780 ns at least | 44,237 ns (5,087 cycles of four full streams) | testbench `workload`, r23 |
| Power over the peak span | | 82.00 mW a partition (r23), 337.94 mW the top (r22); 81.99 mW and 339.6 mW in r28 | r23, r22, r28 |
| Dump time | 4,096 / `ATAN_UNITS` cycles | 4,096 cycles with one lane | testbench `workload` |
| MBIST | under 30,000 cycles, all 16 macros | 22,059 cycles; six MBIST runs with faults show the exact fail flags on the RTL and on both levels' synthesized and final netlists, and 24 core resets across the end of a seventh run leave MBIST_DONE at 0 or report that run's results | testbench `mbist`, `registers`, r11, r12 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | r11, r12 |
| Mutants | 85% | 100% (`pae_part`), 90% (`pae_top`, 45 of 50) | r23 |
| Outline | 5:1 | 6,611.52 x 1,322.31 um (8.742 mm2, aspect 5.000), frozen | r12 |
| Starting utilization | 52% partition, 50% top strip | 52.4%, 50.7% | `check-floorplan`, `check-floorplan-top` |
| Channels between partitions | 30 um at most | 30 um | `floorplan-top` |
| Cells | about 16,000 per partition and 10,000 at the top as planned | 35,266 and 27,068 after synthesis, 38,924 and 32,986 placed | r11, r12 |
| Static IR drop, both levels added | 2% at 1.25 x peak | VDD 5.77 mV (0.481%), VSS 4.13 mV (0.344%); r28: VDD 5.90 mV (0.491%), VSS 4.20 mV (0.350%) | r22, r28, `check-ir` |
| Clock insertion and skew across the hierarchy | 5.1 ns, 0.8 ns | 3.814 ns; skew 0.612 ns at slow and 0.325 ns at fast; every view arc within 50 ps of flat timing (worst 47.6 ps); flat setup +0.131 ns, hold +0.032 ns; FLAT TIMING PASS on the clean build of r22; r28: 4.253 ns, skew 0.605 ns at slow and 0.344 ns at fast, flat setup +0.077 ns, hold +0.015 ns, but 14 arcs of the partition's slow view over 50 ps (worst 65.4 ps), FLAT TIMING FAIL | r22, r28, `check-flat` |
| Supply electromigration | 0.35 x LEF DC limit at 1.25 x peak | partition 0.815 (VSS rail bound), resistors 0.430 (r23); top rail bound 0.887, but a rail chain whose currents balance reaches 1.052 at x 3,086 um near the middle tap (r22); r28: partition 0.809, top resistors 0.990, top rail bound 1.059 on one VSS span; every strap and via passes; missed at the top | r23, r22, r28, `check_em.py` |
| Clock trunk width | twice minimum | 47.30 um in 33 segments at minimum width, 27 of them pin access (r28; 42.72 um in r22, best 22.58 um on `top_h2`, r21), missed | r28, r22, r21, `check-trunk` |
| Scan shift | every chain | every chain shifts: 4 of 714 in the partition, 20 at the top | r22, `check-scan` |
| Four-state reset | no unknown control output | pass | `check-xstate` |

Figures of run r24 come from the partition that record r23 built with
the mended RTL, rebuilt with the scripts of commit 6734f9e and signed off
with `--release` there. Figures of run r27 come from a clean build at
12 threads: the partition built at commit 8e5dc01 and signed off with
`--release` there, the top's stages up to the detailed route with the
scripts of commit 1332e61, and the top's ECO with those of commit
44f459b. Commits 1332e61 and 44f459b change what no partition stage
writes, so the partition's stamps were written for them without a run.
Figures of run r22 come from the clean build that `make signoff
THREADS=12` made in a clone moved from commit 637c597 to 5807b9a before
the partition's ECO; the top's ECO of commit b987cd0 ran by hand on that
build, and both levels were signed off with `--release`, the top again
with `--record`, and checked at commit be56948.
Figures of run r21 come from `top_h2`: `top_g`'s repaired database of
record r20 taken through the tree stage of commit 71c7b0b and the later
stages of commit ed0f5d2 at 3 and 6 threads, then a second ECO round at
commit ad75eea, signed off and checked at commit 43f0c1c, on the
partition of record r17 with its Liberty written again by the view
generator of commit 71c7b0b.
Figures of run r20 come from the routed top of record r19 with the ECO
of commit f82bcf2 (`top_f`), signed off and checked at commit f82bcf2.
Figures of run r17 come from the partition built and signed off with the
scripts of commit a801c15.
Figures of run r15 come from both levels built and signed off with the
scripts of commit ccf199c.
Figures of run r12 come from the top built at commit 7927628 and
signed off at commit a9164f1. The testbench figures hold from commit
a9164f1 on.

The cell counts are about twice the plan's at both levels, because the
multipliers and the pipeline registers map to more IHP cells than planned.
One arctangent lane is built (`ATAN_UNITS` = 1) as the nearest to the
planned total, and the partition's channel is widened to keep the 5:1
outline (Phase averaging engine floorplan).

## RTL freeze

The RTL is frozen at the tag `rtl-freeze`. Its last change made the four
partitions leave Idle in the same cycle after a disable, which the
testbench run `disable` had found. The outline in the floorplan section
of the Phase averaging engine specification is frozen with it. A later
change to the RTL or the outline needs a reason from a report, a review
or a failing test, named in its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), floorplan, design review, integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file, file lists `pae_part.f` and `pae_top.f` |
| `model/` | Bit-exact reference model and the generator of the directed cases |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Model tests, directed cases, own checks (scan, four-state, flat timing, supply, trunk, formal proofs), CI driver |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | Synthesis settings and the Tcl stages from floorplan to the final database, with the ECO and the views |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations |
| `runs/` | Run table and run records |

## Tools

The flow needs the tools of the chip design machine: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, SymbiYosys, Python 3 with pytest, and the IHP SG13G2 PDK in
`$PDK_ROOT`. Sign-off is the installed `signoff` command, which the project
needs and does not ship: only its SIGNOFF PASS signs a level off. The
partition's IR analysis is fed at both ends of each TopMetal1 strap, from
`signoff/pae_part.sources.toml` (written by `make sources-part`). At the
top the kit's extra DRC rules are left out, as a release does above
10,000 cells, because they run on one core for over an hour.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. Each flow stage is redone only when the
content of its inputs changes.

## Test command

```
bash tests/ci.sh
```

It runs the model tests, regenerates the directed cases and compares
them, and runs the self-test of the pending rule. Three groups then run side by side: `signoff run --only
lock,design,bench,coverage,mutants` on the top; the same on the
partition, the four-state reset check and the crossing proofs; and the
partition through placement, with its floorplan and scan chains held to
their targets, the top synthesized against the placed partition's LEF,
and `signoff run --early` on both levels. It prints `N passed, N failed`
last, and took 14 minutes on this machine at commit cbfa94a, beside
the sign-off runs of record r28.
`.ci/run` installs what it needs and calls it.

## Make targets

| Target | Result |
|---|---|
| `make synth-part`, `make synth-top` | Synthesized netlists |
| `make place-part`, `make repair-part` | Partition placed and repaired |
| `make cts-part` | Partition clock tree with setup and hold repair |
| `make groute-part`, `make droute-part` | Partition globally and then fully routed |
| `make eco-part`, `make eco-top` | Timing and electrical ECO on the routed database, with incremental routing |
| `make final-part` | Partition database, DEF, netlist and GDS |
| `make abstract-part` | Partition LEF and Liberty (slow, typical, fast) for the top |
| `make place-top`, `make repair-top` | Top placed and repaired |
| `make trunk-top` | Clock trunk to the partitions and the top's own trees |
| `make groute-top`, `make droute-top`, `make final-top` | Top routed, database, netlist and GDS |
| `make views` | Hand-off views of both levels in `build/views` |
| `make signoff` | Both levels to GDS, `signoff run` on the partition and then on the top beside the project's checks, then the supply checks; `SIGNOFF_ARGS=--release` for a release |
| `make ci-place` | Partition through global placement, with its hard checks |
| `make check-floorplan` | Floorplan, utilization and scan target check |
| `make check-floorplan-top` | The same check at the top |
| `make check-xstate` | Four-state reset check in Icarus |
| `make check-scan` | Scan shift simulation through every chain of both final netlists |
| `make check-flat` | Flat timing across the hierarchy with clock insertion and skew |
| `make check-em`, `make check-ir` | Supply electromigration and the IR drop of both levels added |
| `make check-trunk` | Clock trunk width and spacing |
| `make check-cdc` | Formal proofs of the held words of the clock-domain crossing |
| `make modes-part`, `make modes-top` | Placed timing in each mode |

`make signoff` runs the project's checks through `tests/own_checks.sh`. A
check that misses fails the target unless its key in `signoff/pending`
names, in brackets, every item that the check's result file lists as
missed, with a figure no better than the measured one (for example
`[pae_top.resistor_worst_ratio <= 1.052]`). A check that cannot run, ends
with an error or lists an item that its row does not name fails whether or
not its key is pending. `tests/pending_excuse.py --self-test` checks this
rule on the cases in `tests/cases/pending`.

The flow's databases change with the thread count, and even at one
thread count the top's repeat only up to its repair stage: in two clean
builds of one commit at 7 threads the tree stage's hold repair created
two buffers in the other order, and every later database differed
(record r28). The partition's came out equal. The default is
`THREADS=7`. Records r22 to r27 ran at 12 threads, except a
first trial of record r25's tree stage at 6 threads and its marker step
tried by hand at 4, one probe of record r26 at 14, and record r27's
placement trials at 3 and 4 threads, its trial of the tree stage's
buffers at 3 and 6, and its ECO trial that also closed the south band at
10. Record r21 ran at
3, 4 and 6 threads for parts of `top_h2`, r14 at 4 threads up to global
route and 6 after it, and r10 at 4 threads to global route and 8 for the
routed variant. Record r29's ECO trials on record r28's routed database
ran at 6 threads. The other records ran at 7, records r28 to r30 among
them. Use a
record's own thread count when you rebuild it to compare, and expect the
top's routes to differ all the same.

## Known weaknesses

- Started from random states before any reset has acted, the RTL
  assertion `no_overwrite` in `pae_smp_in` can fire on the first clock
  edge, because the partition's reset arrives through the top's pipelined
  reset tree. Gate-level netlists carry no assertions, and the testbench
  starts the RTL from zeros. Scan and `test_mode` are held at 0 in every
  testbench run.
- The testbench memory model counts an MBIST run at a clock edge that
  finds its enable high after an earlier edge found it low, so it assumes
  that the reset reaches the BIST collar within one clock edge of a random
  start.
- The proof of the held words (`make check-cdc`) assumes two or three
  `clk` edges per `hclk` period, a partition that stays busy for 16 cycles
  after its reset (the RTL gives 512), and a path into each synchronizer
  shorter than half a `clk` period, which is not checked.
- Mutants that survive at the top on the sign-off draw (5 of 50): a lane
  register without a reset whose value never reaches an output, one
  partition's reset synchronizer releasing a cycle early, an unwrap start
  flag that is equivalent to the design, a dump address counter without a
  reset that every state but Done clears in the first cycle, and the idle
  condition of the MBIST result capture inverted, which takes the same
  sticky fail flags while the banks clear. No test can tell the last two
  from the design. A second draw (`--seed 2`) on the mended RTL catches
  24 of 30 at the top (80%, below the bar of 85%), and 18 of 20 in its
  control draw. Its survivors lie in `pae_cfg_cdc`, `pae_unwrap`,
  `pae_mbist_ctrl`, `pae_window_ctrl` (the round timing after a skip,
  which arms when all four are held either way), `pae_part_ctrl`,
  `pae_dump_gather`, the ready synchronizer and a macro's BIST read
  enable, and no test yet catches them.
- The alignment of the four streams after a sync holds only for streams
  fewer than 64 samples apart, with pings of at least 128 samples, that
  offer a sample in every cycle until the first window opens.
- The trunk stage matches the top's clock groups on placement estimates,
  which put them 0.19 to 1.02 ns later than extraction. The ECO corrects
  the skew on the extracted wires, so the tree stage's own skew report
  does not hold for the routed top.
- The top's Metal1 rails miss the electromigration allowance at 1.25 x
  peak: on record r28's top the rail bound reaches 1.059 on one VSS span
  at x 5,305 to 5,330 um, y 192.78 um, while the rail resistors pass at
  0.990. The partition's rails pass at 0.809.
- The partition's timing views carry no derate. Each corner's view is
  written with the clock edge at which its clock tree paths matched flat
  timing on record r28's top (0.055, 0.035 and 0.025 ns), and every data
  input with an edge of 0.09, 0.06 and 0.04 ns, the middle of the edges
  that the top drives. Their clock tree paths are widened to the memories'
  clock pins, which `write_timing_model` leaves out. With the clock edge
  alone, `make check-flat` on record r29's top found every clock-to-output
  arc within 50 ps, and 96 setup and hold arcs of the slow view over it,
  the worst 64.1 ps at `u_part3/smp_data[46]`. No `make check-flat` has
  yet run on views with the data input edge.
- The global route routes the clock trunk's nets alone before the other
  nets, and the antenna rounds and the ECO route them again only in
  detail, along those first guides (Design review, IR-42). The guides
  are not rechecked once the router has routed the trunk, and only the
  ECO's clock span (0.608 to 0.617 ns on record r30) shows its effect. No
  flat timing has yet run on a top routed so.
- The ECO's first round on record r30 took setup from +0.261 ns to
  -3.860 ns on its own extraction, and its second round back to
  -0.517 ns. The loss lies on the register file's read path
  (`ahb_haddr[5]` to `u_ahb_regs/ahb_hrdata[3]`), whose rerouted nets came
  back with 0.24 to 0.49 pF of load, as in record r27's ECO.
- The top's tree builder hangs some registers 300 to 1,200 um from
  their leaf buffer, with clock edges up to 0.560 ns at the slow corner.
  The ECO moves those over 0.165 ns in its first round, before any
  reroute, so an edge that a later round makes slow stays for sign-off to
  judge.
- The partition's abstract carries no antenna data. Each partition input
  has a diode at its pin inside the partition, which the top's antenna
  check does not see. On the partitions' outputs the kit's antenna deck,
  crediting only real diodes, found 24 top gates over the ratio of 200
  (up to 382.8, record r20), mostly dump gather registers, which neither
  the flow's check nor sign-off sees; from record r21 the top puts a
  diode beside each of the 360 gates that a partition output drives, and
  the deck finds one gate at 200.17 on `top_h`.
- The router reaches the trunk buffers' and the partitions' clock pins at
  minimum width (22.58 to 32.61 um in the tops of record r21). The top's
  ECO routes every trunk net again, so each ECO changes the trunk's wires
  and can move the partitions' clock arrivals (0.15 ns in record r19).
- The electromigration check judges the rail resistors that end inside a
  cell's pin finger at the rail's width (0.44 um), because the current
  stays in the rail. Judged at the finger's width, the top's VDD Metal1
  ratio would be higher still. Via arrays are judged by their total
  current, not per cut.
- The rail bound assumes that no current passes a feed via. Near the
  taps the strip's rails also carry current from strap to strap, and on
  `top_h2` a balanced rail chain carries more than any span's cells
  draw, so the bound does not settle the unbalanced chains there
  (Design review, IR-27).
- The top's antenna rounds put each diode at the nearest free site. In
  full rows that can be far from the gate: of record r24's 158 diodes, 36
  lie more than 50 um from the nearest other cell on their net, the
  farthest 245 um.
- The repair stage clones a clock gate of the dump gather
  (`clone_1_u_dump_gather/u_feed_gate/u_cell`). The timer reads the `/`
  in its name as a hierarchy, so its nets find no match in a SPEF
  (STA-1650), and the flow's timing after extraction leaves them without
  parasitics.
- The register file's corner at x 850 to 950 um, y 100 to 140 um, by
  the first AHB-Lite pins, fills 96% of its rows with 0.15 signal pins
  per um2 after the global route stage. The top's detailed route spends
  most of its passes there (record r27).
- The detailed router can end with DRT-0206 when it cannot join a net
  again. In the top's antenna rounds and ECO rounds the flow then keeps
  the round's input and goes on, so a build can reach sign-off with nets
  over the antenna rule or timing misses that a later round would have
  repaired. The log names the round (`so its input is finished`, `so
  9_eco is`). On the partition the stage stops.
- `make signoff` builds both levels before it signs either off, so a top
  build that stops for any other reason leaves the partition without a
  sign-off run as well.
- `write_sdc` drops the comments that give each exception's reason, so
  the hand-off SDCs in `build/views` carry none; the reasons stay in
  `constraints/`.
