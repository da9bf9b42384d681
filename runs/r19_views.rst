Hand-off views of r19
=====================

The views were built by ``make views`` on the routed layout of run r19 (commit ``fd10ef3``)
and the checks below ran on them. The flow's own extraction (``6_final.spef``) is used
throughout, so the slacks here are not sign-off's, whose slow corner has maximum RC. Run r18's
views were checked the same way (``runs/r18_views.rst``).

Standalone constraints
----------------------

The source SDC counts the crossbar, control and scan budgets from the register nearest the mean
clock arrival, which the sign-off command's helper finds in each session. The written views SDC
name one register per clock instead (``scripts/write_sdc_view.tcl``), the one whose worst
distance from the mean over the three corners is least, within 4 ps at each corner:

=========  ======================================================
Clock      Reference register (clock pin) in run r19
=========  ======================================================
core_clk   ``u_buf_mgr.tail_page_q[0][7]$_DFFE_PP0P_``
rx_clk     ``u_rx_frame.rrdy_q[14]$_DFFE_PP0P_``
tx_clk     ``u_tx_frame.cfg_rdata_q[12]$_DFFE_PP0P_``
time_clk   ``u_rst_ctrl.alive_delay_q$_DFF_PP0_``
scan_clk   ``u_buf_mgr.tail_second_q[15][2]$_DFFE_PP0P_``
=========  ======================================================

Each written SDC was read in a plain OpenSTA session with the routed netlist and SPEF, and the
source SDC in another with the helper, at each corner. Every endpoint with a finite setup or
hold slack under one must have it under the other, within 5 ps.

======  ======  ================  ===============================================
Mode    Corner  Endpoints timed   Largest slack difference
======  ======  ================  ===============================================
func    slow    36,025            1.5 ps (``scan_out[6]``, setup)
func    typ     36,025            1.0 ps (``scan_out[6]``, setup)
func    fast    36,025            1.8 ps (``u_fabric_in.in_data_q[13]``, setup)
shift   slow    23,495            0.6 ps (``u_fabric_in.in_data_q[19]``, setup)
shift   typ     23,495            0.6 ps (``fab_out_data[39]``, setup)
shift   fast    23,495            0.1 ps (``fab_out_data[25]``, setup)
======  ======  ================  ===============================================

Liberty models against the flat block
-------------------------------------

Each model was written in a session with its corner alone, from the written func SDC without
``set_driving_cell``. ``make compare-models`` puts each model in a wrapper with the block's
ports and times it against the same outside constraints as the flat routed block (netlist and
SPEF), with every budget counted from the clock port, because the model has no register to
refer to. That shift is why the crossbar inputs show negative hold slack here, and the crossbar
and scan outputs negative setup slack at the slow corner. Each figure is the worst of its group
in ns.

=============== ======  ==================  ==================  ==================  ==================
Port group      Corner  Setup slack         Hold slack          Clock to output     Clock to output
                        flat / model        flat / model        max, flat / model   min, flat / model
=============== ======  ==================  ==================  ==================  ==================
fabric inputs   slow    2.623 / 2.623       -1.180 / -1.174     -                   -
fabric outputs  slow    -0.452 / -0.448     2.063 / 2.064       2.959 / 2.955       2.113 / 2.114
PCS receive     slow    3.893 / 3.893       0.724 / 0.736       -                   -
PCS transmit    slow    2.767 / 2.775       2.072 / 2.080       2.560 / 2.552       2.122 / 2.130
sync inputs     slow    3.725 / 3.722       0.340 / 0.349       -                   -
sync outputs    slow    2.842 / 2.842       1.608 / 1.611       2.358 / 2.358       1.658 / 1.661
control inputs  slow    4.340 / 5.033       -                   -                   -
scan outputs    slow    -0.290 / -0.287     1.876 / 1.880       3.975 / 3.972       1.926 / 1.930
fabric inputs   typ     2.604 / 2.604       -0.783 / -0.780     -                   -
fabric outputs  typ     0.629 / 0.632       1.302 / 1.303       1.878 / 1.875       1.352 / 1.353
PCS receive     typ     4.458 / 4.458       0.419 / 0.425       -                   -
PCS transmit    typ     3.706 / 3.707       1.293 / 1.299       1.621 / 1.620       1.343 / 1.349
sync inputs     typ     4.295 / 4.292       0.185 / 0.191       -                   -
sync outputs    typ     3.706 / 3.704       1.007 / 1.010       1.494 / 1.496       1.057 / 1.060
control inputs  typ     4.592 / 5.036       -                   -                   -
scan outputs    typ     1.155 / 1.158       1.152 / 1.155       2.530 / 2.527       1.202 / 1.205
fabric inputs   fast    2.597 / 2.597       -0.559 / -0.557     -                   -
fabric outputs  fast    1.259 / 1.261       0.863 / 0.863       1.248 / 1.246       0.913 / 0.913
PCS receive     fast    4.767 / 4.768       0.275 / 0.277       -                   -
PCS transmit    fast    4.260 / 4.257       0.841 / 0.847       1.067 / 1.070       0.891 / 0.897
sync inputs     fast    4.599 / 4.596       0.106 / 0.110       -                   -
sync outputs    fast    4.225 / 4.223       0.654 / 0.657       0.975 / 0.977       0.704 / 0.707
control inputs  fast    4.729 / 5.027       -                   -                   -
scan outputs    fast    2.000 / 2.000       0.746 / 0.749       1.685 / 1.685       0.796 / 0.799
=============== ======  ==================  ==================  ==================  ==================

On the ports that are timed by their budgets the largest difference is 12 ps (PCS receive,
hold, slow corner). The control inputs (``por_n``, ``port_en``, ``rx_los``) differ by up to
0.693 ns, because their bound is a ``set_max_delay -ignore_clock_latency`` and the model folds
the time_clk tree into its setup arcs. At the chip those three inputs should be timed with the
netlist and SPEF, or with a margin of one time_clk insertion delay (0.95 ns at the slow corner).

Abstract and TopMetal2
----------------------

The abstract check (``make check-abstract``) compares the LEF with the final DEF and GDS::

   outline: LEF (0, 0, 2697600, 1934040), DEF (0, 0, 2697600, 1934040) (nm)
   pins: 380 in the layout, 380 in the abstract, 380 with equal layers and shapes
   Metal1     drawn yes, 1 obstructions, covered
   ...
   TopMetal1  drawn yes, 1 obstructions, covered
   ok: the abstract agrees with the layout

The GDS has no shape on TopMetal2 (layer 134 of the kit's map): ``0 shapes``. The failing cases
of both checks and of the SDC check are in ``make test-views`` and are described in the record
of run r18's views.

Not checked
-----------

* No shift-mode model was written. The chip times the scan ports from the standalone shift SDC
  with the netlist and SPEF.
* The routed netlist has no antenna diodes, so the timing sessions here leave out the diode
  pins that the SPEF lists on some SRAM nets. Sign-off reads the DEF and has them.
