include = "signoff/fc_port.limits.toml"
design = "build/rev2/design_idle.json"
patience = 4

[files]
synth = "build/rev2/flow/synth/fc_port.v"
def = "build/rev2/fc_port.final.def"
gds = "build/rev2/fc_port.gds"

# IDLE WORKLOAD

# Power of the release 2.0 layout with the port up, configured and idle, by the same analysis and
# window as release 1.3's idle figure. Only the power check runs from this file
# (signoff run ... --only power).
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"

# MODES


[[mode]]
name = "func"
sdc = ["constraints/fc_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fc_port_shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["rx_los"]
to = ["u_rst_ctrl.u_sync_rx_los.meta_q"]
reason = "PCS loss of sync, an asynchronous pin, enters the time domain through a sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["port_en"]
to = ["u_rst_ctrl.u_sync_port_en.meta_q"]
reason = "port enable, an asynchronous pin, enters the time domain through a sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_unit.link_reset_q", "u_cfg_unit.rx_req_q", "u_cfg_unit.stop_ack_q", "u_cfg_unit.time_req_q", "u_cfg_unit.tx_req_q", "u_ingress_buf.commit_gray_q", "u_ingress_buf.freed_gray_q", "u_ingress_buf.room_ok_q", "u_ingress_buf.rrdy_gray_q", "u_ingress_buf.stop_ack_q", "u_rst_ctrl.core_clk_en_q", "u_rst_ctrl.core_stop_q", "u_rst_ctrl.eb_flush_q", "u_rst_ctrl.eb_rd_flush_q", "u_rst_ctrl.link_up_q", "u_rst_ctrl.rx_in_reset_q", "u_rst_ctrl.rx_link_hold_q", "u_rst_ctrl.rx_stop_q", "u_rst_ctrl.tx_clk_en_q", "u_rst_ctrl.tx_in_reset_q", "u_rst_ctrl.tx_link_hold_q", "u_rst_ctrl.tx_send_lr_q", "u_rst_ctrl.tx_send_lrr_q", "u_rst_ctrl.tx_stop_q", "u_rx_frame.alive_q[3]", "u_rx_frame.cfg_ack_q", "u_rx_frame.cut_gray_q", "u_rx_frame.rrdy_gray_q", "u_rx_frame.seen_idle_q", "u_rx_frame.seen_lr_q", "u_rx_frame.seen_lrr_q", "u_rx_frame.ts_req_q", "u_time_base.cfg_ack_q", "u_time_base.cyc_toggle_q", "u_time_base.rx_ack_q", "u_time_base.tick_gray_q", "u_time_base.tx_ack_q", "u_tx_feed.wr_gray_q", "u_tx_frame.cfg_ack_q", "u_tx_frame.cut_q", "u_tx_frame.eof_gray_q", "u_tx_frame.read_gray_q", "u_tx_frame.stop_ack_q", "u_tx_frame.ts_req_q"]
reason = "single-bit levels, toggles and Gray counts that step once per source cycle, each through a two-flop sync_cell in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["por_n"]
to = ["u_time_rst_sync.g_sync.meta_q", "u_time_rst_sync.sync_q"]
modes = ["func"]
reason = "power-on reset, asserted asynchronously and released through reset_sync on time_clk"

[[crossing]]
scheme = "reset"
from = ["u_rst_ctrl.core_rst_n_q", "u_rst_ctrl.rx_keep_rst_n_q", "u_rst_ctrl.rx_rst_n_q", "u_rst_ctrl.tx_rst_n_q"]
modes = ["func"]
reason = "domain reset requests of the reset controller, asserted asynchronously and released through reset_sync on each domain clock"

[[crossing]]
scheme = "qualified"
from = ["u_time_base.tx_time_q"]
to = ["u_tx_frame.ts_time_q"]
reason = "held data of a toggle handshake, taken only after the toggle has passed its sync_cell, and stable until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_unit.tx_addr_q"]
to = ["u_tx_frame.cfg_rdata_q"]
reason = "held data of a toggle handshake, taken only after the toggle has passed its sync_cell, and stable until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_tx_frame.ox_id_q"]
to = ["u_time_base.tx_id_q"]
reason = "held data of a toggle handshake, taken only after the toggle has passed its sync_cell, and stable until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_rx_frame.ts_id_q"]
to = ["u_time_base.rx_id_q"]
reason = "held data of a toggle handshake, taken only after the toggle has passed its sync_cell, and stable until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_rx_frame.ts_tick_q"]
to = ["u_time_base.rx_age_ticks_q"]
reason = "held data of a toggle handshake, taken only after the toggle has passed its sync_cell, and stable until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_unit.time_addr_q", "u_cfg_unit.time_write_q"]
to = ["u_time_base.cfg_rdata_q", "u_time_base.lead_q", "u_time_base.time_high_q"]
reason = "held data of a toggle handshake, taken only after the toggle has passed its sync_cell, and stable until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_unit.time_wdata_q"]
to = ["u_time_base.cfg_rdata_q", "u_time_base.lead_q"]
reason = "held data of a toggle handshake, taken only after the toggle has passed its sync_cell, and stable until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_time_base.cyc_tick_q"]
to = ["u_sched_walk.event_tick_q"]
reason = "tick of the cycle start, held for the whole schedule cycle and taken only after its toggle has passed a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_unit.rx_addr_q"]
to = ["u_rx_frame.cfg_rdata_q"]
reason = "held data of a toggle handshake, taken only after the toggle has passed its sync_cell, and stable until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_unit.lost_count_q", "u_cfg_unit.stop_count_q"]
to = ["u_rst_ctrl.core_lost_total_q"]
reason = "frame counts held with the core stop acknowledge level, taken one cycle after that level has passed its sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync_core_stop.sync_q", "u_ingress_buf.freeze_ack_q", "u_ingress_buf.open_q"]
reason = "the freeze of the ingress writer at a core stop, its acknowledge, and the open flag that the core counts once the acknowledge has settled, each a level through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_rx_frame.cfg_rdata_q", "u_rx_frame.cfg_cuts_q", "u_time_base.cfg_rdata_q", "u_tx_frame.cfg_rdata_q"]
to = ["u_cfg_unit.rsp_data_q", "u_cfg_unit.answer_cuts_q"]
reason = "held data of a toggle handshake, taken only after the toggle has passed its sync_cell, and stable until the acknowledge returns"

# The far count of release 1.3 is synthesized logic in release 2.0, under its RTL names.
[[crossing]]
scheme = "qualified"
from = ["u_rx_frame.far_lost_q"]
to = ["u_rst_ctrl.core_lost_total_q"]
reason = "far count held on rx_clk from two edges after the receive side's release until the clear, and taken in the cycle after the link comes up, which follows from the rx levels seen_idle, seen_lr, seen_lrr and room_ok through their sync_cells"

[[crossing]]
scheme = "reset"
from = ["u_rst_ctrl.far_clear_n_q"]
modes = ["func"]
reason = "clear of the far count from the reset controller, asserted asynchronously and released through a reset_sync on rx_clk"
