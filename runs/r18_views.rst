Hand-off views of r18
=====================

The views were built by ``make views`` on the routed layout of run r18, without rerunning the
flow, and the checks below ran on them. The flow's own extraction (``6_final.spef``) is used
throughout, so the slacks here are not sign-off's, whose slow corner has maximum RC. The new
floorplan will need the same targets run again on its final layout.

Standalone constraints
----------------------

The source SDC counts the crossbar, control and scan budgets from the register nearest the mean
clock arrival, which the sign-off command's helper finds in each session. The views name one
register per clock instead, so that one SDC per mode serves at every corner. The register taken
is the one whose worst distance from the mean over the three corners is least, and it must be
within 4 ps of the mean at each corner. A number per corner would have frozen the flow's
extraction into the budgets, while a register follows the chip team's own parasitics.

=========  ====================================================  ========  ===========================
Clock      Reference register (clock pin)                        Worst     Mean at slow / typ / fast
                                                                 offset
=========  ====================================================  ========  ===========================
core_clk   ``u_ingress_buf.fifo_data_q[1][36]$_DFFE_PP0P_``      0.5 ps    1.638 / 1.064 / 0.722 ns
rx_clk     ``u_rx_frame.word_q[31]$_DFF_PP0_``                   0.7 ps    1.406 / 0.937 / 0.659 ns
tx_clk     ``u_tx_frame.sync_frame_q$_DFFE_PP0P_``               2.4 ps    1.542 / 0.990 / 0.670 ns
time_clk   ``u_time_base.rx_time_q[47]$_DFFE_PP0P_``             1.2 ps    0.920 / 0.590 / 0.390 ns
scan_clk   ``u_cfg_unit.idle_slope_q[47]$_DFFE_PP0P_``           1.2 ps    1.863 / 1.201 / 0.819 ns
=========  ====================================================  ========  ===========================

Each written SDC was read in a plain OpenSTA session with the routed netlist and SPEF, and
the source SDC in another with the helper, at each corner. Every endpoint with a finite setup
or hold slack under one must have it under the other, within 5 ps.

======  ======  ================  ===============================================
Mode    Corner  Endpoints timed   Largest slack difference
======  ======  ================  ===============================================
func    slow    36,025            2.0 ps (``scan_out[6]``, setup)
func    typ     36,025            3.3 ps (``u_tx_frame.read_data_q[13]`` SCD, setup)
func    fast    36,025            1.3 ps (``scan_out[6]``, setup)
shift   slow    23,495            1.3 ps (``fab_out_eof``, setup)
shift   typ     23,495            0.6 ps (``u_fabric_in.in_data_q[11]``, setup)
shift   fast    23,495            1.2 ps (``u_fabric_in.in_data_q[19]``, setup)
======  ======  ================  ===============================================

The largest differences are on the paths of the tx scan chain's ports, whose reference
register sits farthest from the tx mean. With the crossbar's input budget cut from 5.1 to 5.0 ns in a copy of the written
func SDC, the check fails as it should (``make test-views``)::

   func slow: 36025 endpoints timed, largest slack difference 0.0998 ns (u_fabric_in.in_data_q[46]$_DFFE_PP0P_/D setup), tolerance 0.005 ns
   FAIL: func slow: u_fabric_in.in_bad_q$_DFFE_PP0P_/D setup: 0.9635 ns against 1.0633 ns

Liberty models against the flat block
-------------------------------------

Each model was written in a session with its corner alone, from the written func SDC without
``set_driving_cell``. ``make compare-models`` puts each model in a wrapper with the block's
ports and times it against the same outside constraints as the flat routed block (netlist and
SPEF): the written func SDC with its drivers and loads, and with every budget counted from the
clock port, because the model has no register to refer to. That shift is why the crossbar
inputs show negative hold slack here, and the crossbar outputs negative setup slack at the slow
corner. Each figure is the worst of its group in ns.

=============== ======  ==================  ==================  ==================  ==================
Port group      Corner  Setup slack         Hold slack          Clock to output     Clock to output
                        flat / model        flat / model        max, flat / model   min, flat / model
=============== ======  ==================  ==================  ==================  ==================
fabric inputs   slow    2.419 / 2.419       -1.114 / -1.113     -                   -                 
fabric outputs  slow    -0.522 / -0.517     2.125 / 2.125       3.029 / 3.024       2.175 / 2.175     
PCS receive     slow    3.390 / 3.392       1.026 / 1.043       -                   -                 
PCS transmit    slow    3.041 / 3.060       1.882 / 1.884       2.286 / 2.267       1.932 / 1.934     
sync inputs     slow    3.724 / 3.732       0.408 / 0.398       -                   -                 
sync outputs    slow    2.890 / 2.876       1.630 / 1.641       2.310 / 2.324       1.680 / 1.691     
control inputs  slow    4.048 / 4.794       -                   -                   -                 
scan outputs    slow    -0.016 / -0.010     1.655 / 1.666       3.701 / 3.695       1.705 / 1.716     
fabric inputs   typ     2.488 / 2.488       -0.744 / -0.741     -                   -                 
fabric outputs  typ     0.576 / 0.579       1.343 / 1.343       1.931 / 1.928       1.393 / 1.393     
PCS receive     typ     4.176 / 4.178       0.570 / 0.580       -                   -                 
PCS transmit    typ     3.875 / 3.885       1.180 / 1.181       1.452 / 1.442       1.230 / 1.231     
sync inputs     typ     4.292 / 4.298       0.224 / 0.217       -                   -                 
sync outputs    typ     3.735 / 3.726       1.012 / 1.021       1.465 / 1.474       1.062 / 1.071     
control inputs  typ     4.424 / 4.899       -                   -                   -                 
scan outputs    typ     1.319 / 1.323       1.022 / 1.031       2.366 / 2.362       1.072 / 1.081     
fabric inputs   fast    2.515 / 2.515       -0.519 / -0.520     -                   -                 
fabric outputs  fast    1.226 / 1.227       0.889 / 0.890       1.281 / 1.280       0.939 / 0.940     
PCS receive     fast    4.597 / 4.599       0.353 / 0.357       -                   -                 
PCS transmit    fast    4.359 / 4.362       0.776 / 0.777       0.968 / 0.965       0.826 / 0.827     
sync inputs     fast    4.595 / 4.600       0.133 / 0.127       -                   -                 
sync outputs    fast    4.244 / 4.235       0.651 / 0.659       0.956 / 0.965       0.701 / 0.709     
control inputs  fast    4.628 / 4.939       -                   -                   -                 
scan outputs    fast    2.132 / 2.133       0.662 / 0.671       1.553 / 1.552       0.712 / 0.721     
=============== ======  ==================  ==================  ==================  ==================

On the ports that are timed by their budgets the largest difference is 19 ps (PCS transmit,
setup and clock to output, slow corner). Hold and the minimum clock to output agree within
17 ps at every corner.

The control inputs (``por_n``, ``port_en``, ``rx_los``) differ by up to 0.746 ns. Their bound is
a ``set_max_delay -ignore_clock_latency``, and the model folds the time_clk tree into its setup
arcs, so at the chip the model reads them optimistic by about the time_clk insertion delay. The
router also warns that the model leaves out exceptions with ``-through`` or ``-to``. At the chip,
the bound on these three inputs should be timed with the netlist and SPEF, or with a margin of
one time_clk insertion delay (1.0 ns at the slow corner).

Abstract and TopMetal2
----------------------

The abstract check (``make check-abstract``) compares the LEF with the final DEF and GDS::

   outline: LEF (0, 0, 3052160, 2182160), DEF (0, 0, 3052160, 2182160) (nm)
   pins: 380 in the layout, 380 in the abstract, 380 with equal layers and shapes
   Metal1     drawn yes, 1 obstructions, covered
   ...
   TopMetal1  drawn yes, 1 obstructions, covered

It rejects a copy with ``core_clk`` moved by 1 um and a copy without the Metal4 obstruction.
The GDS has no shape on TopMetal2 (layer 134 of the kit's map), and the TopMetal2 check rejects
a small test layout with one strap there. The released LEF and Liberty files equal the rebuilt
ones (``signoff run --only rebuilt``: 4 of 4 items passed), and a typical model with one table
value changed by 60 ps failed that check.

Not checked
-----------

* No shift-mode model was written. The chip times the scan ports from the standalone shift SDC
  with the netlist and SPEF.
* The routed netlist has no antenna diodes, so the timing sessions here leave out the diode
  pins that the SPEF lists on some SRAM nets (OpenSTA warns about them). Sign-off reads the DEF
  and has them.
