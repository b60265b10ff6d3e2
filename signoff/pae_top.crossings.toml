# Top structure and crossings

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the AHB-Lite slave serves single 32-bit transfers with no wait state, so burst type, protection and locking change nothing (interface, AHB-Lite inputs)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only NONSEQ and SEQ move data, and both have HTRANS bit 1 set, so bit 0 is not decoded"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through the two-flop synchronizer u_reset_sync (specification, Resets)"

# Fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.req_q"]
reason = "request of the four-phase handshake that carries configuration, MBIST starts and coefficient sets, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.refresh_ack_q"]
reason = "acknowledge of the refresh handshake, a level held until the request falls"

# Taken at the core edge where take is high, which follows from u_req_sync.
# The crossing proof (make check-cdc) shows that neither the header nor the
# selected hold register changes in the clk period up to that edge.
[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.header_q"]
reason = "item header, written at launch with the request and held until the acknowledge is seen, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.g_hold[*].words_q"]
to = ["u_cfg_cdc.words_q"]
reason = "coefficient set, copied into the hold register before the request and captured in one cycle behind the clock gate u_capture_gate, which take opens"

# Core to fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.ack_q"]
reason = "acknowledge of the four-phase handshake, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.refresh_req_q"]
reason = "refresh request after a core reset, a level held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.core_ready"]
reason = "status level CORE_READY, read by software and by the refusal of commits and MBIST starts"

[[crossing]]
scheme = "synchroniser"
from = ["flags_q"]
reason = "sticky taken, underrun, overrun and sequence error flags, each bit a level of its own that nothing reads as a word"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.discards_gray_q"]
reason = "four 8-bit discard counts in Gray code, so at most one bit of each count changes per core cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done"]
reason = "MBIST done level, whose synchronized rise qualifies the capture of the MBIST results"

# Taken at the fabric edge after the synchronized done flag rises. The
# crossing proof (make check-cdc) shows that neither word changes in the hclk
# period up to that edge, except through a core reset in that period.
[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fails"]
to = ["u_cfg_cdc.mbist_fails", "u_cfg_cdc.mbist_fail"]
reason = "MBIST fail bits, held from the end of the run until the next start, taken when u_done_sync rises"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.cycles"]
to = ["u_cfg_cdc.mbist_cycles"]
reason = "MBIST cycle count, held from the end of the run until the next start, taken when u_done_sync rises"
