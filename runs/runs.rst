..
   ==========================================================================
   runs.rst : table of the layout runs
   ==========================================================================

===============
vinita-bfx runs
===============

Every run that decided something is listed below with the stage it reached.
Timing is at SS with 5% OCV and 30 ps setup uncertainty, from the flow's
own reports with ideal clocks. A dash means the figure does not exist at
that stage.

===  ===========  ========  ==========  ==========  ==========  =====  ========  ===  ===============
Run  Level        Commit    Stage       WNS (ps)    TNS (ps)    Hold   Overflow  DRC  Area (um2)
===  ===========  ========  ==========  ==========  ==========  =====  ========  ===  ===============
01   bfx_carrier  67e48f8   synthesis   -           -           -      -         -    widths 10 to 14
02   bfx_carrier  b47e216   placement   +17.6       0           -      -         -    13,368 die
02   bfx_top      b47e216   placement   -377.5      -82,900     -      -         -    100,000 die
03   bfx_top      9bac3f5   placement   +83.7       0           -      -         -    100,000 die
===  ===========  ========  ==========  ==========  ==========  =====  ========  ===  ===============

The records are ``01_trial_synthesis.rst``, ``02_first_placement.rst`` and
``03_top_input_registers.rst``.
