Clock tree and repair on chains that crossed domains
====================================================

Run ``route_l1_b`` took the placement of run ``place_l1_b`` (chains stitched by location
across clock domains) into the clock tree and the timing repair that starts the global
route stage. It was stopped during that repair, because it did not converge.

The first attempt stopped in the clock tree step: for 27 minutes the tool sat in
``sta::Tag::to_string`` sorting the pin list of an exception, a ``set_false_path
-through`` of every SI pin (about 18,700) that the flow SDC had for a few minutes.
The exception was taken out of the SDC and the stage restarted.

The tree was then built (core_clk about 300 ps of skew reported by the tree step's own
report, with the SRAM clock pins hung on the register tree), but the repair kept
working on one endpoint for more than 3,000 iterations::

   3190* | 5 | 1234 | 192 | 19 | 326 | +0.1% | -575.794 | -85958.9 | -115858.2 | 1870 | u_tone_fifo.wr_gray_xq[3]/SI

The endpoint is a scan hop from a core_clk register into an fe_clk register, timed
over the common period of the two clocks because the flow SDC leaves ``scan_en`` free.
No buffering can fix it. The chains are now stitched inside one clock domain (run
``place_l1_c``), which removes every such hop, and the back end continues on that
placement.
