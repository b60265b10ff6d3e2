# Crossing proof

The configuration crossing `u_cfg_cdc` passes three kinds of held word
between `hclk` and `clk`. Each is taken under a qualifier that comes out of a
synchronizer, and each must stay stable while it is taken. Sign-off checks
the structure of these crossings in the final netlist but not the stability
of the data, so this proof covers it on the RTL of `pae_top`.

| Held word | Written on | Taken on | Qualifier |
| --- | --- | --- | --- |
| `header_q` (item header) | `hclk`, at `launch` | `clk`, where `take` is high | `u_req_sync` |
| `g_hold[p].words_q` (coefficient set of pair p) | `hclk`, behind `hold_clk[p]` | `clk`, behind `u_capture_gate` | `u_req_sync`, through `take` |
| `u_mbist_ctrl.fails`, `u_mbist_ctrl.cycles` | `clk` | `hclk`, on the rise of `done_sync` | `u_done_sync` |

A word counts as stable when it does not change from the previous edge of the
clock that takes it up to and including the taking edge. For the hold
registers, every edge of the pair's gated clock counts as a change, whether
the value changes or not. The MBIST results must also stay stable when a core
reset lands between the end of a run and the capture.

## Running the proof

You run the whole check with

```
make check-cdc
```

which writes one sby folder per task under `build/cdc` (set `CDC_BUILD` to
move it). The tasks of `cfg_cdc.sby` run in this order, each on one core and
with a time-out of one hour.

| Task | Engine | Must | Meaning |
| --- | --- | --- | --- |
| `unqualified` | smtbmc yices, 60 steps | fail on `header_stable` | The same property taken at every `clk` edge, without `take`. |
| `reach` | abc bmc3, 400 steps | fail on `never_taken` | Claims that no pair set and no MBIST result is ever taken, so its counterexample shows that the proof is not vacuous. To keep the search short, the clocks follow a fixed pattern and the bus repeats two writes (COMMIT of pair 0 and MBIST_CTRL, both with data 1). |
| `held` | abc pdr | pass | The three stability properties and two checks on the MBIST capture condition. |
| `mbist` | abc pdr | pass | The RTL MBIST controller keeps the contract of its model. |

The target fails when a must-fail task passes, ends with an error or fails on
another assertion, and when a proof fails, is undecided or times out.

## Proof environment

`cfg_cdc_top.sv` drives `pae_top` with free inputs and holds `test_mode`,
`scan_en` and `scan_in` at 0, as in the `func` mode. Every step of the proof
toggles exactly one of the two clocks, so no two rising edges meet. The
following assumptions are made.

| Assumption | Reason |
| --- | --- |
| Two or three `clk` rises in every `hclk` period | 20 ns / 8.695 ns = 2.3. Without the lower bound, `held` fails on `header_stable` at step 71. Without the upper bound the proof was still undecided after 25 minutes. |
| `hresetn` rises only with an `hclk` edge | The specification releases it synchronously. |
| Both resets are asserted in the first step | Start state |
| `rst_n` is otherwise free | Asserted and released at any time |

The proof reads the RTL with these models in place of some modules.

| Model | Replaces | Behaviour |
| --- | --- | --- |
| `pae_sync` with `sync_sample` | `rtl/pae_sync.sv` | A bit that changed in the step just before an edge can be taken one cycle late. A change one step or more earlier lies at least half a `clk` period (4.35 ns) before the edge and is taken cleanly. |
| `sg13g2_slgcp_1` | kit cell | Latch transparent while `CLK` is low, ANDed with `CLK` |
| `pae_part` | partition | Every output is free, except that `part_idle` stays low for 16 `clk` cycles after the partition's reset. The RTL partition stays in Clear for 512 cycles. Without this, `held` fails on `header_stable` at step 95, where the core takes a request again after a core reset although the fabric has already seen it acknowledged. |
| `pae_mbist_ctrl` | MBIST controller | A start while idle begins a run and clears `done`. A run may end at any edge and sets `done`. While idle without a start, `active` and `done` keep their values. `fails` and `cycles` may change only at an edge where `active` or the start was high. The core reset clears `active` and `done` and leaves `fails` and `cycles` as they were. The `mbist` task proves this contract on the RTL controller. |

## Results

Run on this machine with one core for each task.

| Task | Result | Time |
| --- | --- | --- |
| `unqualified` | fails on `header_stable` at step 26 | 9 s |
| `reach` | fails on `never_taken` at step 244, after an MBIST result and then a pair set were taken | 92 s |
| `held` | all five properties proved | 38 s |
| `mbist` | all five properties proved | under 1 s |

## Limits

- The sync model assumes that the path from a source flop to a
  synchronizer's first stage is shorter than half a `clk` period. It is not
  checked here.
- The Gray coding of the discard counts and the independence of the flag
  bits are not proved. Scan and `test_mode` are not covered.
- The proof runs on the RTL. The final netlist is held to the same
  structure by sign-off's crossings check.
