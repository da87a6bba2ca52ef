First routed layout and sign-off
================================

``make final`` at commit 80fcac3
carried the placed design through the clock tree, routing and the finishing
stage to a GDS, on 8 threads. The sign-off command then ran every check that
does not need the bench: ``signoff run signoff/og2deq.toml --only
timing,layout,decks,logic`` (the function group waited for the bench). The
kit's extra DRC rules were left out, as the configuration states.

Clock tree. The SRAM clock pins were held out of the tree and each SRAM was
given a buffer of its own, fed from an earlier net of its branch. The first
attempt stopped because lane 1's window buffer is written by the equalizer,
whose branch has no net within the 300 um reach of that SRAM; such a port is
now fed from the nearest net with its buffer halfway (370 um).

::

   cts: tree: clk_rd 13192 sinks, latency 1.686 to 2.044 ns, skew 0.357 ns; registers 1.870 to 2.044 ns
   cts: tree: clk_rd 24 SRAM clock pins, latency 1.686 to 1.903 ns
   cts: before repair: slow setup WNS   0.459 TNS     0.000, hold WNS  -0.599 TNS  -129.126 ns
   cts: before repair: fast setup WNS   2.929 TNS     0.000, hold WNS  -0.242 TNS   -53.449 ns
   route: 0 routing violations, 0 antenna violations
   route: clk_rd at 7.142 ns: slow setup WNS   0.888 TNS     0.000, hold WNS   0.181 TNS     0.000 ns

Sign-off figures (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``
     - +1.150 ns at 7.407 ns
   * - hold slack, ``func``, fast corner
     - +0.059 ns
   * - hold slack, ``shift``, fast corner
     - +0.067 ns
   * - mean ``clk_rd`` arrival / skew
     - 1.823 ns / 0.266 ns
   * - clock slew at registers, typical
     - 61 ps
   * - utilization after routing
     - 60.1%
   * - wire length
     - 4.67 m, nothing on Metal1, TopMetal1 or TopMetal2
   * - router violations, DRC, LVS, antennas
     - 0, passed, passed, 0

Result: 19 checks passed. structure failed on 23 register-port input bits that
no register holds (``cfg_addr[1:0]`` and ``cfg_wdata[31:11]``), which the
interface document declares ignored; they are now listed under ``[[allow]]``
with that reason. power and ir could not run, because the bench's workload run
failed on the final netlist: it requires ``scan_out`` to be 0 in functional
mode, which holds in the RTL but not once the chains are stitched. That is a
fault of the bench, not of the layout. The report lines are in
``runs/excerpts/r03_signoff_pass1.txt``.

Not run here: the bench, coverage, mutants and gate simulation (the function
group), the goals and the record.
