# SPARE CELL PLAN OF RELEASE 2.0
#
# The plan of release 1.2 with its count, mix, groups and reach, but for the places of the rx and
# tx clusters. Three rx clusters stood beside rx_frame for the far count, which release 2.0 has in
# its own logic, and the 2.0 layout places rx registers from the west edge to the buffer band, so
# every rx cluster goes farthest first. It also puts tx Gray registers beside the core's
# synchronizers above row U, 650 um round the macros from the nearest of three tx clusters, so tx
# takes a fourth cluster from the top core line, which keeps the core within its reach. That
# cluster goes beside the read pointer's Gray registers, since farthest first had left the buffers
# round them 565 um from a tx spare flop (run r27).
#
# Read by the spare stage (eco/spare.tcl) and the spare check (scripts/check_spares.py). The
# derivation of every figure is in the floorplan notes, section Spare cells.
#
# line Y COUNT           core clusters evenly along the core's width at height Y um (a band's centre)
# domain NAME COUNT [UNIT ANCHORED]
#                        clusters among the registers of clock domain NAME: ANCHORED of them beside
#                        the registers of UNIT, the rest farthest first
# group CELL ...         one row run of a cluster: a tie-low cell at its west end, then these cells,
#                        every input of which is on that tie cell's net (at most 8 loads each)
# cluster_extent_um D    every cell of a cluster lies within D of the cluster's centre
# reach_cluster_um D     every standard cell has a path of at most D around the macros to a cluster
# reach_flop_um NAME D   every standard cell of clock region NAME has a path of at most D to a spare
#                        flop of a cluster of that region
line 327 5
line 966 5
line 1361 5
line 1608 4
domain rx 5
domain tx 4 u_tx_frame.read_gray_q 1
domain time 3
group sg13g2_sdfrbpq_1 sg13g2_mux2_1
group sg13g2_sdfrbpq_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_buf_4
group sg13g2_sdfrbpq_1 sg13g2_a21oi_1
group sg13g2_slgcp_1 sg13g2_a22oi_1 sg13g2_inv_1
group sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
group sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_xnor2_1
cluster_extent_um 80
reach_cluster_um 620
reach_flop_um core 620
reach_flop_um rx 500
reach_flop_um tx 560
reach_flop_um time 360
