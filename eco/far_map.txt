# FAR COUNT ON SPARE CELLS
#
# Read by the metal-only stage of release 1.3 (eco/far_stage.tcl). The floorplan notes, section
# Release 1.3, derive the mapping; the stage assigns each cell to the nearest free spare of its
# type in the clusters named, in the order given here.
#
# cell NAME TYPE CLUSTERS PIN=NET ...
#     NET is a net of the change (far_*), @CELL/PIN for the net on a released cell's pin, tie for
#     the spare's own tie net (left as it is), or leaf:DOMAIN:UM or trunk:DOMAIN:UM for the nearest
#     net of that clock tree with room within UM, a leaf driving registers or a trunk net driving
#     the tree's buffers,
#     or tree:@CELL/PIN for the nearest net with room in the buffer tree below that released net
# move NET NEWNET ENDPOINTS
#     the loads of NET in the fan-in cone of the register inputs ENDPOINTS (a glob) go to NEWNET
# chain DOMAIN NAME ...
#     the flops of those cells join a scan chain of the domain, in that order
# register NAME RTL_NAME
#     the spare flop of cell NAME stands for the register RTL_NAME of the patched RTL

# RECEIVE SIDE, LOGIC ONES
cell rx_one inv_1 rx_0,rx_1,rx_2 A=tie Y=far_one
cell sync_one inv_1 core_5 A=tie Y=far_sync_one

# RECEIVE SIDE, CLEAR RELEASED ON RX_CLK
cell clear_meta sdfrbpq_1 core_5 CLK=leaf:rx:100 RESET_B=far_clear_n D=far_sync_one Q=far_clear_meta
cell clear_sync sdfrbpq_1 core_5 CLK=leaf:rx:100 RESET_B=far_clear_n D=far_clear_meta Q=far_clear_sync
cell clear_rx_n nor2_1 core_5,rx_0,rx_1,rx_2 A=far_clear_sync B=tree:test_mode Y=far_clear_rx_n
cell clear_rx inv_1 core_5,rx_0,rx_1,rx_2 A=far_clear_rx_n Y=far_rst_n

# RECEIVE SIDE, LEAF BUFFER OF THE COUNT
# The leaves near the receive clusters have room for three more sinks, so the count and the
# second delay stage take a leaf buffer of their own. It hangs on the trunk net above the leaves
# beside it, so that its sinks arrive with theirs; on a leaf it added 0.24 ns and took the scan
# skew to 0.599 ns.
cell rx_leaf buf_1 rx_0,rx_1,rx_2 A=trunk:rx:150 X=far_rx_clk

# RECEIVE SIDE, SOF DELAY LINE
cell sof_d1 sdfrbpq_1 core_5 CLK=leaf:rx:100 RESET_B=far_one D=@u_rx_frame.is_sof_q$_DFF_PP0_/D Q=far_sof_1
cell sof_d2 sdfrbpq_1 rx_0,rx_1,rx_2 CLK=far_rx_clk RESET_B=far_one D=far_sof_1 Q=far_sof_2

# RECEIVE SIDE, WINDOW
cell window_n nor2_1 rx_0,rx_1,rx_2 A=far_armed B=@u_ingress_buf.freeze_ack_q$_DFF_PP0_/D Y=far_window_n
cell window inv_1 rx_0,rx_1,rx_2 A=far_window_n Y=far_window
cell armed sdfrbpq_1 rx_0,rx_1,rx_2 CLK=leaf:rx:100 RESET_B=far_rst_n D=far_window Q=far_armed
cell freeze_q sdfrbpq_1 rx_0,rx_1,rx_2 CLK=leaf:rx:100 RESET_B=far_rst_n D=@u_ingress_buf.freeze_ack_q$_DFF_PP0_/D Q=far_freeze_q

# RECEIVE SIDE, MISSED SOF
cell missed_a nand2_1 rx_0,rx_1,rx_2 A=far_sof_2 B=far_window Y=far_missed_a
cell unfrozen nor2_1 rx_0,rx_1,rx_2 A=@u_ingress_buf.freeze_ack_q$_DFF_PP0_/D B=far_freeze_q Y=far_unfrozen
cell missed a21oi_1 rx_0,rx_1,rx_2 A1=far_unfrozen A2=@u_rx_frame.sof_out_q$_DFF_PP0_/Q B1=far_missed_a Y=far_missed

# RECEIVE SIDE, RX_LOST HELD IN THE WINDOW
cell running_n nor2_1 core_5,rx_0,rx_1,rx_2 A=@u_rx_frame.running_q$_DFF_PP0_/Q B=far_window Y=far_running_n
cell running inv_1 core_5,rx_0,rx_1,rx_2 A=far_running_n Y=far_running
move @u_rx_frame.running_q$_DFF_PP0_/Q far_running u_rx_frame.lost_q*

# RECEIVE SIDE, COUNT
cell count_0 sdfrbpq_1 rx_0,rx_1,rx_2 CLK=far_rx_clk RESET_B=far_rst_n D=far_next_0 Q=far_count_0
cell count_1 sdfrbpq_1 rx_0,rx_1,rx_2 CLK=far_rx_clk RESET_B=far_rst_n D=far_next_1 Q=far_count_1
cell count_2 sdfrbpq_1 rx_0,rx_1,rx_2 CLK=far_rx_clk RESET_B=far_rst_n D=far_next_2 Q=far_count_2
cell count_3 sdfrbpq_1 rx_0,rx_1,rx_2 CLK=far_rx_clk RESET_B=far_rst_n D=far_next_3 Q=far_count_3
cell next_0 xor2_1 rx_0,rx_1,rx_2 A=far_count_0 B=far_missed X=far_next_0
cell carry_1_n nand2_1 rx_0,rx_1,rx_2 A=far_missed B=far_count_0 Y=far_carry_1_n
cell next_1 xnor2_1 rx_0,rx_1,rx_2 A=far_count_1 B=far_carry_1_n Y=far_next_1
cell carry_1 inv_1 rx_0,rx_1,rx_2 A=far_carry_1_n Y=far_carry_1
cell carry_2_n nand2_1 rx_0,rx_1,rx_2 A=far_carry_1 B=far_count_1 Y=far_carry_2_n
cell next_2 xnor2_1 rx_0,rx_1,rx_2 A=far_count_2 B=far_carry_2_n Y=far_next_2
cell carry_2 inv_1 rx_0,rx_1,rx_2 A=far_carry_2_n Y=far_carry_2
cell carry_3_n nand2_1 rx_0,rx_1,rx_2 A=far_carry_2 B=far_count_2 Y=far_carry_3_n
cell next_3 xnor2_1 rx_0,rx_1,rx_2 A=far_count_3 B=far_carry_3_n Y=far_next_3

# CROSSING TO THE RESET CONTROLLER
cell drive_0 buf_4 rx_0,rx_1,rx_2 A=far_count_0 X=far_lost_0
cell drive_1 buf_4 rx_0,rx_1,rx_2 A=far_count_1 X=far_lost_1
cell drive_2 buf_4 rx_0,rx_1,rx_2 A=far_count_2 X=far_lost_2
cell drive_3 buf_4 core_5 A=far_count_3 X=far_lost_3

# RESET CONTROLLER, OPERAND OF THE LOSS ADDER
# The core's count bits reach the adder through two small gates in the cluster beside it, and the
# far count is gated with the take farther away. Bits 2 and 1 have the least slack into the adder
# and come first.
cell gated_2_n nand2_1 time_0 A=far_take_q B=far_lost_2 Y=far_gated_2_n
cell core_2_n inv_1 core_10 A=@u_cfg_unit.lost_count_q[2]$_DFFE_PP0P_/Q Y=far_core_2_n
cell operand_2 nand2_1 core_10 A=far_core_2_n B=far_gated_2_n Y=far_operand_2
cell gated_1_n nand2_1 time_0 A=far_take_q B=far_lost_1 Y=far_gated_1_n
cell core_1_n inv_1 core_10 A=@u_cfg_unit.lost_count_q[1]$_DFFE_PP0P_/Q Y=far_core_1_n
cell operand_1 nand2_1 core_10 A=far_core_1_n B=far_gated_1_n Y=far_operand_1
cell operand_0_n a21oi_1 core_15 A1=far_take_q A2=far_lost_0 B1=@u_cfg_unit.lost_count_q[0]$_DFFE_PP0P_/Q Y=far_operand_0_n
cell operand_0 inv_1 core_15 A=far_operand_0_n Y=far_operand_0
cell one_15 nand2_1 core_15 A=tie B=tie Y=far_one_15
cell operand_3_n a22oi_1 core_15 A1=far_take_q A2=far_lost_3 B1=@u_cfg_unit.lost_count_q[3]$_DFFE_PP0P_/Q B2=far_one_15 Y=far_operand_3_n
cell operand_3 inv_1 core_15 A=far_operand_3_n Y=far_operand_3
move @u_cfg_unit.lost_count_q[0]$_DFFE_PP0P_/Q far_operand_0 u_rst_ctrl.core_lost_total_q*
move @u_cfg_unit.lost_count_q[1]$_DFFE_PP0P_/Q far_operand_1 u_rst_ctrl.core_lost_total_q*
move @u_cfg_unit.lost_count_q[2]$_DFFE_PP0P_/Q far_operand_2 u_rst_ctrl.core_lost_total_q*
move @u_cfg_unit.lost_count_q[3]$_DFFE_PP0P_/Q far_operand_3 u_rst_ctrl.core_lost_total_q*

# RESET CONTROLLER, TAKE AFTER LINK UP
cell up_n inv_1 time_2 A=@u_rst_ctrl.link_up_q$_DFF_PP0_/D Y=far_up_n
cell take nor2_1 core_10 A=far_up_n B=@u_rst_ctrl.link_up_q$_DFF_PP0_/Q Y=far_take
cell take_q sdfrbpq_1 time_0 CLK=leaf:time:200 RESET_B=tree:@_4427_/X D=far_take Q=far_take_q
cell take_n inv_1 time_0 A=far_take_q Y=far_take_q_n

# RESET CONTROLLER, ENABLE OF THE LOSS ADDER
cell enable_n nor2_1 core_15 A=@eco_cell_64/Y B=far_take_q Y=far_enable_n
cell enable inv_1 time_0 A=far_enable_n Y=far_enable
move @eco_cell_64/Y far_enable u_rst_ctrl.core_lost_total_q*
move @u_rst_ctrl._0767_/Y far_enable u_rst_ctrl.core_lost_total_q*

# RESET CONTROLLER, CLEAR
cell clear sdfrbpq_1 time_0 CLK=leaf:time:200 RESET_B=tree:@_4427_/X D=far_take_q_n Q=far_clear_q
cell clear_test_n nor2_1 time_0 A=far_clear_q B=@u_time_rst_sync._02_/A Y=far_clear_test_n
cell clear_test inv_1 time_2 A=far_clear_test_n Y=far_clear_test
cell clear_drive buf_4 core_15,time_0 A=far_clear_test X=far_clear_n

# SCAN CHAINS
# The flops clocked behind the leaf buffer lead the chain, so that no shift path runs
# from a later clock into an earlier one.
chain rx count_0 count_1 count_2 count_3 sof_d2 clear_meta clear_sync sof_d1 armed freeze_q
chain time take_q clear

# REGISTERS OF THE PATCHED RTL
register sof_d1 u_rx_frame.far_sof_q[0]
register sof_d2 u_rx_frame.far_sof_q[1]
register armed u_rx_frame.far_armed_q
register freeze_q u_rx_frame.far_freeze_q
register clear_meta u_rx_frame.u_far_rst_sync.g_sync.meta_q
register clear_sync u_rx_frame.u_far_rst_sync.sync_q
register count_0 u_rx_frame.far_lost_q[0]
register count_1 u_rx_frame.far_lost_q[1]
register count_2 u_rx_frame.far_lost_q[2]
register count_3 u_rx_frame.far_lost_q[3]
register take_q u_rst_ctrl.far_take_q
register clear u_rst_ctrl.far_clear_n_q
