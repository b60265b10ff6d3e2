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

![Routed partition, even bank north and odd bank south](runs/img/r07_pae_part_routed.png)

## Status

The RTL is frozen (tag `rtl-freeze`): the bench passes every run at both
levels, coverage is 100% of lines and branches at both, and the mutants
are caught at 96.7% (partition) and 90% (top). Both levels have been
taken to GDS and through a full `signoff run` (record r09). Neither is
signed off. The partition's detailed routing ends with about 23,000
router markers at the mouths of its macro channels (record r07), and the
shorts there carry into DRC, LVS and slack at both levels. Every open
item, with its figure, is listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.695 ns (115 MHz) | routed setup WNS -6.937 ns at slow on a shorted net, -0.180 ns at typical; 202 endpoints miss | r09 |
| Core clock, top | 8.695 ns | routed setup WNS -1.547 ns at slow from `smp1_data[15]` into `u_part1`, 278 endpoints | r09 |
| Hold, fast corner | 0 ns | -0.073 ns (`pae_part`), -0.021 ns at slow, -0.012 ns at fast (`pae_top`) | r09 |
| Routing and DRC | no marker | 23,084 router markers and 8,047 shorts (`pae_part`), 217 router markers and 89 shorts (`pae_top`) | r07, r08, r09 |
| Throughput | one sample pair per cycle per partition | 0 input stall cycles in the workload run | testbench `workload` |
| Dump time | 4,096 / `ATAN_UNITS` cycles | 4,096 cycles with one lane | testbench `workload` |
| MBIST | under 30,000 cycles, all 16 macros | 22,059 cycles | testbench `mbist` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | r09 |
| Outline | 5:1 | 6,611.52 x 1,322.31 um (8.743 mm2), frozen | `floorplan-top` |
| Starting utilization | 52% partition, 50% top strip | 52.4%, 50.7% | `check-floorplan`, `check-floorplan-top` |
| Channels between partitions | 30 um at most | 30 um | `floorplan-top` |
| Cells | about 16,000 per partition, 10,000 at the top | 35,266 and 27,072 after synthesis | r09 |
| Static IR drop, both levels | 2% at 1.25 x peak | VDD 5.98 mV (0.498%), VSS 4.40 mV (0.367%): pae_part 1.18 and 1.40 mV plus pae_top 3.60 and 2.12 mV at 1x, times 1.25 | r09, `check-ir` |
| Clock insertion and skew | 5.1 ns, 0.8 ns across the hierarchy | insertion 4.520 ns at slow; skew 1.265 ns at slow and 0.678 ns at fast, because the partition's view understates its internal insertion by 0.5 ns | r09, `check-flat` |
| Supply electromigration | 0.35 x LEF DC limit at 1.25 x peak | worst 0.958 of the allowance (pae_top VDD Metal1 rail), 0.781 at pae_part (VSS Metal1); every strap and via within | r09, `check-em` |
| Clock trunk width | twice minimum | 7,847.6 um at twice the minimum width and spacing, 54.9 um at minimum at the pins | r08, `check-trunk` |
| Scan shift | every chain | every chain shifts: 4 of 714 in the partition, 20 at the top | `check-scan` |
| Four-state reset | no unknown control output | pass | `check-xstate` |

The cell counts are about twice the plan's at both levels, because the
multipliers and the pipeline registers map to more IHP cells than planned.
One arctangent lane is built (`ATAN_UNITS` = 1) as the nearest to the
planned total, and the partition's channel is widened to keep the 5:1
outline (see `doc/floorplan.rst`).

## RTL freeze

The RTL is frozen at the tag `rtl-freeze`. Its last change made the four
partitions leave Idle in the same cycle after a disable, which the
testbench run `disable` had found. The outline in the floorplan section of
`doc/spec.rst` is frozen with it. A later change to the RTL or the outline
needs a reason from a report, a review or a failing test, named in its
commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), floorplan, design review |
| `rtl/` | SystemVerilog RTL, one module per file, file lists `pae_part.f` and `pae_top.f` |
| `model/` | Bit-exact reference model and the generator of the directed cases |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Model tests, directed cases, own checks, CI driver |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | Synthesis settings and the Tcl stages from floorplan to placement |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations |
| `runs/` | Run table and run records |

## Tools

The flow needs the tools of the chip design machine: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in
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

It runs the model tests, regenerates the directed cases and compares them,
runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, runs the
four-state reset check, takes the partition through placement, holds its
floorplan and scan chains to their targets, synthesizes the top against
the placed partition's LEF, and runs
`signoff run --early` on both levels. It prints `N passed, N failed` last.
`.ci/run` installs what it needs and calls it.

## Make targets

| Target | Result |
|---|---|
| `make synth-part`, `make synth-top` | Synthesized netlists |
| `make place-part`, `make repair-part` | Partition placed and repaired |
| `make cts-part` | Partition clock tree with setup and hold repair |
| `make groute-part`, `make droute-part` | Partition globally and then fully routed |
| `make final-part` | Partition database, DEF, netlist and GDS |
| `make abstract-part` | Partition LEF and Liberty (slow, typical, fast) for the top |
| `make place-top`, `make repair-top` | Top placed and repaired |
| `make trunk-top` | Clock trunk to the partitions and the top's own trees |
| `make groute-top`, `make droute-top`, `make final-top` | Top routed, database, netlist and GDS |
| `make views` | Hand-off views of both levels in `build/views` |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the project's checks |
| `make ci-place` | Partition through global placement, with its hard checks |
| `make check-floorplan` | Floorplan, utilization and scan target check |
| `make check-floorplan-top` | The same check at the top |
| `make check-xstate` | Four-state reset check in Icarus |
| `make check-scan` | Scan shift simulation through every chain of both final netlists |
| `make check-flat` | Flat timing across the hierarchy with clock insertion and skew |
| `make check-em`, `make check-ir` | Supply electromigration and the IR drop of both levels added |
| `make check-trunk` | Clock trunk width and spacing |
| `make modes-part`, `make modes-top` | Placed timing in each mode |

Every record in `runs/` was made at the default `THREADS=7`. The global
router's repair rounds came out differently at 8 threads, so keep the
default when you compare with a record.

## Known weaknesses

- Started from random states before any reset has acted, the RTL
  assertion `no_overwrite` in `pae_smp_in` can fire on the first clock
  edge, because the partition's reset arrives through the top's pipelined
  reset tree. Gate-level netlists carry no assertions, and the testbench
  starts the RTL from zeros.
- The testbench cannot make a memory fail, so the MBIST compare and fail
  paths are exercised only by the partition's own unit tests, and the
  mutants that break them survive. Scan and `test_mode` are held at 0 in
  every run.
- Mutants that survive at the top: a lane register without a reset whose
  value never reaches an output, the MBIST fail capture, one partition's
  reset synchronizer releasing a cycle early, one collar's clock enable,
  an unwrap start flag that is equivalent to the design, and a lost reset
  of one partition's dump counter, which the controller clears in every
  state but Done, so that no port shows it even after a core reset in the
  middle of a dump. At the partition, a second mutant of the collar's
  clock enable survives.
- The alignment of the four streams after a sync holds only for streams
  fewer than 64 samples apart that run at full rate while discarded.
- The partition's routing is not clean. The cells below the north channel,
  where the sample inputs fan into `u_xprod`, and above the south channel
  crowd Metal2 to Metal5, and the detailed router leaves shorts there
  (record r07). The next floorplan needs a density limit in those two
  regions.
- The antenna round after detailed routing made both levels worse, and
  the partition's `droute.tcl` run lost the router's minimum-area patches
  because it extracted before writing (fixed, not yet rerun).
- No timing ECO has been run on a routed database, and the partition has
  no buffers at its ports.
- The partition's abstract carries no antenna data, so nets that cross its
  edge are not protected by diodes at either level.
- The clock trunk is at twice the minimum width except for 54.9 um of
  Metal2 at the buffers' and partitions' pins.
- The electromigration check judges the rail resistors that end inside a
  cell's pin finger at the rail's width (0.44 um), because the current
  stays in the rail. Judged at the finger's width, the top's VDD Metal1
  ratio would be about 1.6 and the check would fail. Via arrays are judged
  by their total current, not per cut.
