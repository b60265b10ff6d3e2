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

![Placed partition, even bank north and odd bank south](runs/img/r05_pae_part_placed.png)

## Status

The RTL, the reference model and the testbench are complete, and both
levels are placed at 115 MHz with timing met at the slow corner. The
partition has a first clock tree, which meets hold but misses setup by
1.026 ns (record r06). The engine is not signed off: the top's clock trunk,
routing, GDS and the full sign-off run are the next stage, and every open
item is listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 8.695 ns (115 MHz) | placed setup WNS +0.372 ns (`pae_part`), +0.197 ns (`pae_top`) in func and mbist, slow corner, 5% OCV | r05, commit 6b4218d |
| Hold, fast corner | 0 ns | -0.216 ns (`pae_part`, before the clock tree), +0.098 ns (`pae_top`) | r05 |
| Throughput | one sample pair per cycle per partition | 0 input stall cycles in the workload run | testbench `workload`, commit 6b4218d |
| Dump time | 4,096 / `ATAN_UNITS` cycles | 4,096 cycles with one lane | testbench `workload` |
| MBIST | under 30,000 cycles, all 16 macros | 22,059 cycles | testbench `mbist` |
| Outline | 5:1 | 6,611.52 x 1,322.31 um | r03 |
| Starting utilization | 52% partition, 50% top strip | 52.4%, 50.6% | r03, floorplan check |
| Channels between partitions | 30 um at most | 30 um | r03 |
| Cells | about 16,000 per partition, 10,000 at the top | 33,653 and 25,542 after synthesis | r05 |
| Static IR drop, both levels | 2% at 1.25 x peak | 1.40% (floorplan estimate, not a grid run) | r03 |
| Clock insertion and skew | 5.1 ns, 0.8 ns across the hierarchy | partition alone 2.23 to 2.74 ns at the flops, no top trunk yet | r06 |
| Supply electromigration | 0.35 x LEF DC limit at 1.25 x peak | within limits by the floorplan estimate, not checked | r03 |
| Clock trunk width | twice minimum | not built yet | |

The cell counts are about twice the plan's at both levels, because the
multipliers and the pipeline registers map to more IHP cells than planned.
One arctangent lane is built (`ATAN_UNITS` = 1) as the nearest to the
planned total, and the partition's channel is widened to keep the 5:1
outline (see `doc/floorplan.rst`).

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
needs and does not ship: only its SIGNOFF PASS signs a level off.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. Each flow stage is redone only when the
content of its inputs changes.

## Test command

```
bash tests/ci.sh
```

It runs the model tests, regenerates the directed cases and compares them,
runs `signoff run --only lock,design,bench,mutants` on both levels, runs the
four-state reset check, takes the partition through placement, holds its
floorplan and scan chains to their targets, synthesizes the top, and runs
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
- The IR and electromigration figures are estimates on the floorplan, not
  power-grid runs.
