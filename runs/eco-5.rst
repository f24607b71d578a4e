Run eco-5: the ECO stage's route with the clock nets' wires kept (trial)
========================================================================

A trial for the clock slew miss of run signoff-19 (170.7 ps at typical at five clock pins of
``u_smp_read``, after the ECO stage had routed every clock net again). In a clone at commit
a4e1eac with one uncommitted change to ``flow/eco.tcl``, the stage kept the wires of every
clock net that its repair had not changed and destroyed those of all other signal nets
(8 threads, from signoff-17's routed database, the flow's ``run`` target).

The repairs ended as in signoff-20 (283 nets with new guides, 73,580 signal nets without
wires). The detailed route then stopped on DRT-1010 (``Unsupported non-orthogonal wire``)
on stored clock wires at SRAM clock pins, one or a few nets an attempt, each attempt
costing the router's pin access and setup: ``clknet_1_0_0_clk_smp`` and
``clknet_1_1_0_clk_smp`` (the sample buffers' ``clk_smp`` leaves), ``delaynet_5_clk_core``,
``delaynet_18_clk_core`` and ``delaynet_52_clk_core`` (an SRAM clock chain). The stage's
retry took those nets' wires away and routed again; after the fourth attempt (about 35
minutes after the repairs) the trial was stopped with the working session, before any pass
of the route had ended, so it gives no violation count.

The change was not committed. Keeping the clock leaves as routed would need the clock nets
on SRAM pins routed again with the rest, which the trial did not try.
