.. ============================================================================
.. r17_eco_check.rst  Both modes timed again after the ECO
.. ============================================================================

==========================================
r17  Both modes timed again after the ECO
==========================================

1. Run
======

After release 1.1 (commit 4b6286c) the ECO stage gained a check (``flow/eco_check.tcl``): the
final database is read with the parasitics of its last extraction and each
mode's constraints, a session for each, and any setup or hold miss fails
the stage. The ECO repairs ``func`` first and then ``shift``, and the shift
round does not time ``func`` again; in r15 such a round padded a scan input
and broke the functional bound, which only sign-off found.

The ECO stage of the three r16 layouts was run again with the check
(``make eco``, ``make REVISION=pileup eco``, ``make REVISION=fast
eco-check-fault``, eight threads). The final DEFs stayed byte for byte those
of r16 (e52bf47b, ae68ffee, 48ada30c).

2. Result
=========

::

    base     eco check: func, setup SS WNS 12.5 ps, hold FF WNS 7.5 ps
             eco check: shift, setup SS WNS 4620.6 ps, hold FF WNS 7.5 ps
    pileup   eco check: func, setup SS WNS 21.9 ps, hold FF WNS 4.8 ps
             eco check: shift, setup SS WNS 4628.3 ps, hold FF WNS 4.8 ps
    grade    eco check: func, setup SS WNS 39.4 ps, hold FF WNS 10.4 ps
             eco check: shift, setup SS WNS 4696.4 ps, hold FF WNS 10.4 ps

The base's functional figure, +12.5 ps, is the scan input crossing to
``u_reg_port.request_data[4]`` after the shift round, which the ECO's own
functional report (+17.3 ps, from before that round) does not see; sign-off
read the same path at +20.3 ps on its own extraction with the modelled
driver.

``make REVISION=fast eco-check-fault`` swaps the driver of ``scan_in[0]``'s
first register (``input3968``, ``BUFx6f_ASAP7_75t_L``) in a copy of the
grade's final database to ``HB4xp67_ASAP7_75t_R``, the slowest hold cell,
and runs the functional check on the copy, which must fail:

::

    fault: input3968 BUFx6f_ASAP7_75t_L swapped to HB4xp67_ASAP7_75t_R
    eco-check-fault caught: eco check: func, setup SS WNS -78.6 ps, hold FF WNS 10.4 ps
    eco-check-fault caught: eco check: func misses on the final layout, setup -78.6 ps, hold 10.4 ps

3. Not checked
==============

The check uses the flow's own timer and extraction, not sign-off's; it
reports the failure but repairs nothing. The fault needs a routed layout,
so CI does not run it.
