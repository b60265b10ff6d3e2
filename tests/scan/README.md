# Scan shift simulation

The partition `pae_part` has four scan chains on `clk`. The top `pae_top` has
twenty: bits 0 to 15 pass through the four partitions (bits 4p to 4p+3 through
`u_part<p>`), bits 16 to 18 hold the top's own flops on `clk` and bit 19 those
on `hclk`. This check shifts a known pattern through every chain of the final
netlists and requires it to come out unchanged at `scan_out` after exactly the
chain's length.

## Running the check

You run the good case and then the damaged case with

```
make check-scan
```

which reads `build/pae_part/final.odb` and `build/pae_top/final.odb`. To check
other databases or netlists, set `SCAN_PART` and `SCAN_TOP` on the make command
line, or call the script yourself:

```
python3 tests/scan/run_scan.py --part build/pae_part/final.odb --top build/pae_top/final.odb
```

| Option | Meaning |
| --- | --- |
| `--part`, `--top` | Netlist (`.v`) or database (`.odb`) of each level. A database is written out as Verilog with OpenROAD first, without fill, decap, tap and antenna cells. |
| `--level` | `part`, `top` or `all` (default). The top always reads the partition netlist as well. |
| `--bad-input` | Reconnects the scan input of the middle flop of partition chain 1 to the middle flop of chain 2 in a copy of the netlist. The run must then fail. |
| `--jobs` | Levels simulated at once, 1 to 4 (default 2). |
| `--timeout` | Seconds allowed for each step (default 900). |

The exit status is 0 when every chain passes, 1 when a chain fails and 2 when
the check could not run (a missing tool or file, an unparsed netlist line, a
crash or a time-out). The make target accepts only status 1 from the damaged
case.

## What is checked

Each chain is first traced in the netlist from `scan_out` back to `scan_in`,
through buffers and delay cells, which gives its expected length. Every scan
flop must lie on exactly one chain, and no chain may end on a synchronizer's
first stage (a flop or output net named `stage1`).

The testbench then holds `test_mode`, `scan_en`, `rst_n` and `hresetn` high and
pulses `clk` and `hclk` together with a 40 ns period. No reset is applied, so
every flop starts unknown. A different pattern is shifted into each chain for
the longest traced length plus 256 cycles. A chain passes when its pattern
appears at its scan output after its traced length and no unknown bit follows.
The patterns are runs of 1 to 31 equal bits, which keeps the simulation of the
top with its four partitions near two minutes.

## Results

The figures are written to `build/scan/good/scan_results.json`, or to
`build/scan/bad_input/` for the damaged case. Each level records its cycles,
run time, scan flop count and structure problems, and each chain the following
fields.

| Field | Meaning |
| --- | --- |
| `length` | Length traced in the netlist |
| `simulated` | Cycles after which the pattern came out |
| `first`, `last` | Flops next to `scan_in` and `scan_out` |
| `unknown` | Unknown bits at the output after the flush |
| `result`, `message` | `PASS` or `FAIL`, and the reason for a failure |

## Simulator notes

Icarus Verilog 13 is needed. Release 12 leaves the kit's delayed timing-check
signals undriven, so every flop stays unknown.

The kit's flop models switch `Q` with zero delay. Behind a clock tree, a flop
whose clock passes fewer buffers then updates before the next flop of the chain
samples, and bits are lost (the partition chains appear 3 to 22 flops short).
The simulation copy of each netlist therefore names the wrappers in
`scan_cells.v`, which add 100 ps to `Q` of the kit's `sg13g2_sdfrbpq` cells.
