Trial placement
===============

``make place`` at commit 1d1cf1c took the synthesized netlist through the
floorplan, the scan swap, the power grid, timing-driven global placement, scan
stitching, design repair and detailed placement, on 8 threads.

The outline follows from the netlist: 53% utilization at the floorplan (52.96%
measured before the scan swap, 59% after placement) and 1.4:1 give a core of
2,487 by 1,777 um. The floorplan check (``make check-floorplan``) passed every
item: SRAM rows and orientations, pin sides, 9 chains (8 of 1,646 flops on
``clk_rd`` and 416 on ``clk_cfg``), signal layers and channel densities of
47.8%, 51.1% and 50.8%.

Timing at the slow corner with ideal clocks, 5% derates and the uncertainties:

.. list-table::
   :header-rows: 1

   * - Period
     - Setup WNS
     - TNS
     - Worst path
   * - 7.407 ns
     - +0.844 ns
     - 0
     - SRAM read of lane 3's forward-metric store into its read register
   * - 7.142 ns
     - +0.579 ns
     - 0
     - same

::

   g_lane[2].u_lane.u_fma.b_data[3]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)    6.80    5.96    0.84 (MET)
   u_eq.u_fir.high_s2[0][13]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)             6.85    5.98    0.87 (MET)

The binding path is the SRAM's own access time (5.25 to 5.43 ns) into the
register beside its pins, as planned, with the equalizer's FIR sum next. The
global route estimate overflowed by one track on one gcell edge (Metal2), with
Metal2 at 37% and Metal5 at 17%. The placed and stitched netlist was proved
equal to the RTL by the equivalence proof, with ``scan_en`` held at 0.

Not judged here: clock tree, hold, and the channel densities after the tree and
the hold buffers.
