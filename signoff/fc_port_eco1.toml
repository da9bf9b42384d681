include = "signoff/fc_port.limits.toml"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/fc_port.v"
def = "build/eco/fc_port.final.def"
gds = "build/eco/fc_port.gds"

# RELEASED VIEWS

[[rebuilt]]
committed = "views/1.1/fc_port.lef"
built = "build/eco/views/fc_port.lef"

[[rebuilt]]
committed = "views/1.1/fc_port_*.lib"
built = "build/eco/views/fc_port_*.lib"

# FROZEN LAYOUT

# Release 1.1 is the released routed layout with the netlist difference of the core stop count.
# The stage holds every released cell where it is, so the exceptions are the ECO's own: the
# registers that it adds, each a new sink of a clock leaf, the leaf buffers beside those that
# have no leaf with room nearby, and the released cells of the cones that it replaces.
[frozen]
start = "build/flow/fc_port.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
# BEGIN ECO EXCEPTIONS (scripts/eco_frozen.py from the stage's report)
    "u_cfg_unit.request_waiting_q$_DFFE_PP0P_",
    "u_cfg_unit.stop_count_q[0]$_DFFE_PP0P_",
    "u_cfg_unit.stop_count_q[1]$_DFFE_PP0P_",
    "u_cfg_unit.stop_count_q[2]$_DFFE_PP0P_",
    "u_cfg_unit.stop_wait_q[3]$_DFFE_PP0P_",
    "u_cfg_unit.stop_wait_q[4]$_DFFE_PP0P_",
    "u_ingress_buf.cut_age_q[0]$_DFFE_PP0P_",
    "u_ingress_buf.cut_age_q[1]$_DFFE_PP0P_",
    "u_ingress_buf.cut_held_q$_DFFE_PP0P_",
    "u_ingress_buf.freeze_ack_q$_DFF_PP0_",
    "u_ingress_buf.freeze_settle_q[0]$_DFF_PP0_",
    "u_ingress_buf.freeze_settle_q[1]$_DFF_PP0_",
    "u_ingress_buf.freeze_settle_q[2]$_DFF_PP0_",
    "u_ingress_buf.u_sync_core_freeze.meta_q$_DFF_PP0_",
    "u_ingress_buf.u_sync_core_freeze.sync_q$_DFF_PP0_",
    "u_ingress_buf.u_sync_cut.meta_q$_DFF_PP0_",
    "u_ingress_buf.u_sync_cut.sync_q$_DFF_PP0_",
    "u_ingress_buf.u_sync_freeze_ack.meta_q$_DFF_PP0_",
    "u_ingress_buf.u_sync_freeze_ack.sync_q$_DFF_PP0_",
    "u_ingress_buf.u_sync_open.meta_q$_DFF_PP0_",
    "u_ingress_buf.u_sync_open.sync_q$_DFF_PP0_",
    "eco_clkbuf_*",
    "rebuffer11186",
    "rebuffer11187",
    "rebuffer11188",
    "rebuffer11242",
    "rebuffer11377",
    "rebuffer11405",
    "rebuffer11406",
    "rebuffer11407",
    "rebuffer11408",
    "rebuffer11409",
    "rebuffer11410",
    "rebuffer11454",
    "rebuffer11455",
    "rebuffer11456",
    "rebuffer11457",
    "rebuffer11458",
    "rebuffer11459",
    "rebuffer11460",
    "rebuffer11461",
    "rebuffer11462",
    "rebuffer11791",
    "rebuffer12452",
    "rebuffer13066",
    "rebuffer13568",
    "rebuffer13635",
    "rebuffer13669",
    "rebuffer13762",
    "rebuffer13899",
    "rebuffer13952",
    "rebuffer14013",
    "rebuffer14186",
    "rebuffer14297",
    "rebuffer14346",
    "rebuffer14362",
    "rebuffer14566",
    "rebuffer14581",
    "rebuffer14611",
    "rebuffer14653",
    "rebuffer14678",
    "rebuffer14749",
    "rebuffer14792",
    "rebuffer14793",
    "rebuffer17549",
    "rebuffer17792",
    "rebuffer22690",
    "rebuffer7298",
    "u_cfg_unit._04274_",
    "u_cfg_unit._04296_",
    "u_cfg_unit._04304_",
    "u_cfg_unit._04305_",
    "u_cfg_unit._04306_",
    "u_cfg_unit._04307_",
    "u_cfg_unit._04308_",
    "u_cfg_unit._04309_",
    "u_cfg_unit._04310_",
    "u_cfg_unit._04567_",
    "u_cfg_unit._04568_",
    "u_ingress_buf._3475_",
    "u_ingress_buf._4277_",
    "u_ingress_buf._4278_",
    "u_ingress_buf._4290_",
    "u_ingress_buf._4291_",
    "u_ingress_buf._5386_",
    "u_rst_ctrl._0544_",
    "u_rst_ctrl._0545_",
    "u_rst_ctrl._0546_",
    "u_rst_ctrl._0547_",
    "u_rst_ctrl._0550_",
    "u_rst_ctrl._0551_",
    "u_rst_ctrl._0552_",
    "u_rst_ctrl._0553_",
    "u_rst_ctrl._0554_",
    "u_rst_ctrl._0555_",
    "u_rst_ctrl._0556_",
    "u_rst_ctrl._0557_",
    "u_rst_ctrl._0558_",
    "u_rst_ctrl._0559_",
    "u_rst_ctrl._0560_",
    "u_rst_ctrl._0561_",
    "u_rst_ctrl._0562_",
    "u_rst_ctrl._0563_",
    "u_rst_ctrl._0564_",
    "u_rst_ctrl._0565_",
    "u_rst_ctrl._0566_",
    "u_rst_ctrl._0567_",
    "u_rst_ctrl._0568_",
    "u_rst_ctrl._0569_",
    "u_rst_ctrl._0570_",
    "u_rst_ctrl._0571_",
    "u_rst_ctrl._0572_",
    "u_rst_ctrl._0618_",
    "u_rst_ctrl._0619_",
    "u_rst_ctrl._0620_",
    "u_rst_ctrl._0621_",
    "u_rst_ctrl._0668_",
    "u_rst_ctrl._0669_",
    "u_rst_ctrl._0670_",
    "u_rst_ctrl._0695_",
    "u_rst_ctrl._0697_",
    "u_rst_ctrl._0698_",
    "u_rst_ctrl._0699_",
    "u_rst_ctrl._0704_",
    "u_rst_ctrl._0716_",
    "u_rst_ctrl._0762_",
    "u_rst_ctrl._0763_",
    "u_rst_ctrl._0792_",
    "u_rst_ctrl._0795_",
    "u_rst_ctrl._0796_",
    "u_rst_ctrl._0797_",
    "u_rst_ctrl._0799_",
    "u_rst_ctrl._0801_",
    "u_rst_ctrl._0803_",
    "u_rst_ctrl._0821_",
    "u_rst_ctrl._0825_",
    "u_rst_ctrl._0843_",
    "u_rst_ctrl._0844_",
    "u_rst_ctrl._0861_",
    "u_rst_ctrl._0862_",
    "u_rst_ctrl._0863_",
    "u_rst_ctrl._0864_",
    "u_rst_ctrl._0865_",
    "u_rst_ctrl._0866_",
    "u_rst_ctrl._0916_",
    "u_rst_ctrl._0917_",
    "u_rst_ctrl._0918_",
    "u_rst_ctrl._0919_",
    "u_rst_ctrl._0920_",
    "u_rst_ctrl._0921_",
    "u_rst_ctrl._0922_",
    "u_rst_ctrl._0923_",
    "u_rst_ctrl._0924_",
    "u_rst_ctrl._0925_",
    "u_rst_ctrl._0926_",
    "u_rst_ctrl._0927_",
    "u_rst_ctrl._0928_",
    "u_rst_ctrl._0929_",
    "u_rst_ctrl._0930_",
    "u_rst_ctrl._0931_",
    "u_rst_ctrl._0932_",
    "u_rst_ctrl._0933_",
    "u_rst_ctrl._0934_",
    "u_rst_ctrl._0935_",
    "u_rst_ctrl._0936_",
    "u_rst_ctrl._0937_",
    "u_rst_ctrl._0938_",
    "u_rst_ctrl._0939_",
    "u_rst_ctrl._0940_",
    "u_rst_ctrl._0941_",
    "u_rst_ctrl._0942_",
    "u_rst_ctrl._0943_",
    "u_rst_ctrl._0944_",
    "u_rst_ctrl._0945_",
    "u_rst_ctrl._0946_",
    "u_rst_ctrl._0947_",
    "u_rst_ctrl._0948_",
    "u_rst_ctrl._0949_",
    "u_rst_ctrl._0950_",
    "u_rst_ctrl._0951_",
    "u_rst_ctrl._0952_",
    "u_rst_ctrl._0953_",
    "u_rst_ctrl._0954_",
    "u_rst_ctrl._0955_",
    "u_rst_ctrl._0956_",
    "u_rst_ctrl._0957_",
    "u_rst_ctrl._0958_",
    "u_rst_ctrl._0959_",
    "u_rst_ctrl._0960_",
    "u_rst_ctrl._0961_",
    "u_rst_ctrl._0962_",
    "u_time_base._4496_",
    "u_time_base._4497_",
    "u_time_base._4498_",
    "u_time_base._4499_",
    "u_time_base._4500_",
    "u_time_base._4519_",
    "u_time_base._4520_",
    "u_time_base._4521_",
    "u_time_base._4522_",
    "u_time_base._4523_",
    "u_time_base._4524_",
    "u_time_base._4525_",
    "u_time_base._4526_",
    "u_time_base._4527_",
    "u_time_base._4528_",
    "u_time_base._4529_",
    "u_time_base._4530_",
    "u_time_base._4531_",
    "u_time_base._4532_",
    "u_time_base._4533_",
    "u_time_base._4534_",
    "u_time_base._4535_",
    "u_time_base._4536_",
    "u_time_base._4537_",
    "u_time_base._4560_",
    "u_time_base._4561_",
    "u_time_base._4562_",
    "u_time_base._4563_",
    "u_time_base._4564_",
    "u_time_base._4565_",
    "u_time_base._4566_",
    "u_time_base._4567_",
    "u_time_base._4568_",
    "u_time_base._4569_",
    "u_time_base._4570_",
    "u_time_base._4571_",
    "u_time_base._4572_",
    "u_time_base._4573_",
    "u_time_base._4574_",
    "u_time_base._4575_",
    "u_time_base._4576_",
    "u_time_base._4577_",
    "u_time_base._4578_",
    "u_time_base._4579_",
    "u_time_base._4580_",
    "u_time_base._4581_",
    "u_time_base._4582_",
    "u_time_base._4583_",
    "u_time_base._4660_",
    "u_time_base._4752_",
    "u_time_base._4753_",
    "u_time_base._4754_",
    "u_time_base._4755_",
    "u_time_base._4756_",
    "u_time_base._4757_",
    "u_time_base._4758_",
    "u_time_base._4759_",
    "u_time_base._4813_",
    "u_time_base._4814_",
    "u_time_base._4815_",
    "u_time_base._4816_",
    "u_time_base._4817_",
    "u_time_base._4818_",
    "u_time_base._4819_",
    "u_time_base._4820_",
    "u_time_base._4821_",
    "u_time_base._4822_",
    "u_time_base._4823_",
    "u_time_base._4824_",
    "u_time_base._4825_",
    "u_time_base._4826_",
    "u_time_base._4827_",
    "u_time_base._4828_",
    "u_time_base._5356_",
    "u_time_base._5359_",
    "u_time_base._5367_",
    "u_time_base._5370_",
    "u_time_base._5373_",
    "u_time_base._5375_",
    "u_time_base._5376_",
# END ECO EXCEPTIONS
]
reason = "the registers that the core stop count adds as new clock sinks, their leaf buffers, and the released gates of the replaced cones, which the stage removes"

# ECO TARGETS

# The patch synthesizes to 319 new cells (298 gates and 21 registers). The released layout holds
# 1.342 placed cells for each synthesized one (81,828 for 60,971), so at most 428 cells are
# added. Released cells are held, so none moves. The difference names 656 nets (319 new, 257
# released ones that gain a load and 80 that lose one), and the router may move one released
# net aside for each, so at most 1,312 nets are rerouted.
[[goal]]
figure = "cells_added"
max = 428

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1312

[[goal]]
figure = "cells_removed"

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
from = ["u_cfg_unit.link_reset_q", "u_cfg_unit.rx_req_q", "u_cfg_unit.stop_ack_q", "u_cfg_unit.time_req_q", "u_cfg_unit.tx_req_q", "u_ingress_buf.commit_gray_q", "u_ingress_buf.freed_gray_q", "u_ingress_buf.room_ok_q", "u_ingress_buf.rrdy_gray_q", "u_ingress_buf.stop_ack_q", "u_rst_ctrl.core_clk_en_q", "u_rst_ctrl.core_stop_q", "u_rst_ctrl.eb_flush_q", "u_rst_ctrl.eb_rd_flush_q", "u_rst_ctrl.link_up_q", "u_rst_ctrl.rx_in_reset_q", "u_rst_ctrl.rx_link_hold_q", "u_rst_ctrl.rx_stop_q", "u_rst_ctrl.tx_clk_en_q", "u_rst_ctrl.tx_in_reset_q", "u_rst_ctrl.tx_link_hold_q", "u_rst_ctrl.tx_send_lr_q", "u_rst_ctrl.tx_send_lrr_q", "u_rst_ctrl.tx_stop_q", "u_rx_frame.alive_q[3]", "u_rx_frame.cfg_ack_q", "u_rx_frame.rrdy_gray_q", "u_rx_frame.seen_idle_q", "u_rx_frame.seen_lr_q", "u_rx_frame.seen_lrr_q", "u_rx_frame.ts_req_q", "u_time_base.cfg_ack_q", "u_time_base.cyc_toggle_q", "u_time_base.rx_ack_q", "u_time_base.tick_gray_q", "u_time_base.tx_ack_q", "u_tx_feed.wr_gray_q", "u_tx_frame.cfg_ack_q", "u_tx_frame.cut_q", "u_tx_frame.eof_gray_q", "u_tx_frame.read_gray_q", "u_tx_frame.stop_ack_q", "u_tx_frame.ts_req_q"]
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
from = ["u_sync_core_stop.sync_q", "u_ingress_buf.freeze_ack_q", "u_ingress_buf.open_q", "u_ingress_buf.cut_held_q"]
reason = "the freeze of the ingress writer at a core stop, its acknowledge, and the open and cut flags that the core counts once the acknowledge has settled, each a level through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_rx_frame.cfg_rdata_q", "u_time_base.cfg_rdata_q", "u_tx_frame.cfg_rdata_q"]
to = ["u_cfg_unit.rsp_data_q"]
reason = "held data of a toggle handshake, taken only after the toggle has passed its sync_cell, and stable until the acknowledge returns"
