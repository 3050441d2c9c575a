# Poolet-RXE sign-off configuration; limits come from the specification's file
include = "signoff/poolet_rxe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/poolet_rxe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/poolet_rxe.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/poolet_rxe.capture.sdc"]

# Every port is driven by a four-times buffer and loads 4 fF, as the SDC sets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# activity for power
[power]
workload = "test=workload,seed=1"

# memories
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# scan is stitched by the layout flow
[[inserted]]
hold = { dft_scan_en = 0, dft_test_mode = 0 }
ports = ["dft_scan_in*", "dft_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# code that no input sequence reaches
[[coverage.exclude]]
module = "rxe_coherence"
text = ["default: begin"]
reason = "the restart sequencer's state register only ever holds its five encoded states, so no input reaches the default arm"

[[coverage.exclude]]
module = "rxe_reg_ring"
text = ["default: begin"]
reason = "the ring node's state register only ever holds its six encoded states, so no input reaches the default arm"

# cells and inputs that the structure check asks about
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, inserted by the layout flow"

[[allow]]
what = "unread_input"
names = ["fab_in_cmd[42]", "fab_in_cmd[43]", "fab_in_cmd[44]", "fab_in_cmd[45]", "fab_in_cmd[46]", "fab_in_cmd[47]", "fab_in_cmd[48]", "fab_in_cmd[49]", "fab_in_cmd[50]", "fab_in_cmd[51]", "fab_in_cmd[52]", "fab_in_cmd[53]", "fab_in_cmd[54]", "fab_in_cmd[55]", "fab_in_cmd[56]", "fab_in_cmd[57]", "fab_in_cmd[58]", "fab_in_cmd[59]", "d2d_rx_header[58]", "d2d_rx_header[59]", "d2d_rx_header[60]"]
reason = "bits that the interface specification defines as zero in the fabric command word (59:42) and the link header (60:58); the engine ignores them"

# Clock-domain crossings. The test-mode entries come first: in capture mode the tester holds the functional
# ports and drives each domain's reset directly, since the reset bridges are bypassed in test mode.
[[crossing]]
scheme = "static"
from = ["cfg_in_valid", "cfg_in_data", "d2d_rx_valid", "d2d_rx_header", "d2d_rx_payload", "d2d_tx_credit", "fab_in_valid", "fab_in_cmd", "fab_in_data", "fab_out_ready", "fab_snoop_valid", "fab_snoop_tile"]
modes = ["capture"]
reason = "the tester holds every functional input steady from the last shift cycle until after the two capture pulses"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in test mode the reset bridges pass the reset ports straight through, and the tester holds them inactive during capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_occ.u_clock_mux.scan_on", "u_link_occ.u_clock_mux.scan_on"]
modes = ["capture"]
gated_by = ["dft_test_mode"]
reason = "the clock mux's scan-side status enters the functional side's two-flop synchronizer, whose reset is tied off, through an AND with dft_test_mode, which is static for a whole test session"

# Port resets: asserted asynchronously, released through the two-flop bridge of their own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_bridge.first_stage", "u_core_reset_bridge.second_stage"]
modes = ["func"]
reason = "reset bridge of the core domain"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset_bridge.first_stage", "u_link_reset_bridge.second_stage"]
modes = ["func"]
reason = "reset bridge of the link domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_bridge.first_stage", "u_ring_reset_bridge.second_stage"]
modes = ["func"]
reason = "reset bridge of the ring domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_bridge.second_stage", "u_link_reset_bridge.second_stage"]
reason = "the ring node learns through a two-flop synchronizer that a fast domain is in reset, and answers its accesses with an error"

# Levels, handshakes and Gray counts, each from one register into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["dft_trigger"]
to = ["u_core_occ.u_test_sync.first_stage", "u_link_occ.u_test_sync.first_stage"]
reason = "the tester's capture trigger is asynchronous to both fast clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_acks_crossing.source_gray", "u_retired_crossing.source_gray", "u_arriving_buffer.u_read_count_crossing.source_gray", "u_arriving_buffer.u_write_count_crossing.source_gray", "u_outgoing_buffer.u_read_count_crossing.source_gray", "u_outgoing_buffer.u_write_count_crossing.source_gray", "u_arriving_headers.u_write_count_crossing.source_gray", "u_outgoing_headers.u_read_count_crossing.source_gray", "u_outgoing_headers.u_write_count_crossing.source_gray"]
reason = "Gray counts that step by at most one code per source cycle, bounded by a maximum delay below the faster period so that one bit is in flight at a sampling edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_coherence.core_ready", "u_link_session.link_up", "u_link_session.partner_tiles", "u_coherence.reg_ack", "u_link_regs.reg_ack", "core_req_refused", "link_req_refused", "u_reg_ring.core_req", "u_reg_ring.link_req", "u_core_occ.u_clock_mux.func_on", "u_link_occ.u_clock_mux.func_on"]
reason = "levels and handshake signals. partner_tiles changes only before link_up rises in a session, and the tile limit taken from it is used only once the core has seen link_up"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_session.restart_request", "u_coherence.restart_ack"]
reason = "four-phase handshake by which the link side, after its own reset, asks the core to restart and the core answers from STOP; each is a level from one register into a two-flop synchronizer"

# Data held stable while a synchronized qualifier enables its capture
[[crossing]]
scheme = "qualified"
from = ["u_outgoing_headers.entries", "u_arriving_headers.entries"]
to = ["u_outgoing_headers.head_data", "u_arriving_headers.head_data"]
reason = "a header entry is written in the same write edge that steps the Gray write count showing it. The read side loads it into the head register only once that count has passed the two-flop synchronizer, at least two read periods after the write, and the entry's path is bounded at 500 ps, so the entry has settled. The slot is not written again until the read count has crossed back"

[[crossing]]
scheme = "qualified"
from = ["u_coherence.reg_rdata", "u_link_regs.reg_rdata"]
to = ["u_reg_ring.response_data"]
reason = "the target loads its read data as it raises its acknowledge and holds it until the next request, through a reset of its domain too, so the data is stable whenever the ring node captures it on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.access_addr", "u_reg_ring.access_write", "u_reg_ring.access_wdata"]
reason = "the ring node holds address, direction and write data from before the request rises until the acknowledge falls, and each target samples them when its synchronized request rises"
