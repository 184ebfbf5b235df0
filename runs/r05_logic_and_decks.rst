.. ============================================================================
.. r05_logic_and_decks.rst  Logic, gate-level and deck checks on r03
.. ============================================================================

================================================
r05  Logic, gate-level and deck checks on r03
================================================

1. Run
======

Sign-off's logic, gate-level simulation and deck checks on the layout of r03
(commit 124ee8d), run as three separate ``--only`` runs beside the timing and
layout run. No single whole run has been made yet.

2. Lines
========

::

    PASS  size         2 of 2 items passed (34630 of the 92000 cells planned)
    PASS  equiv        6 of 6 items passed (compared with scan_en = 0)
    PASS  gatesim      20 of 20 items passed
    PASS  rtl          7 of 7 items passed; 741 of 21728 compare points rest
                       on 20000 random cycles (the lane multipliers)
    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          7 of 7 items passed (macros as black boxes, no device
                       extracted: the kit has no LVS deck)
    PASS  drc          3 of 3 items passed; the deck ran on 36 of the die's
                       160 windows, and 19965 markers lie in 16 rules that
                       stock blocks break too

3. Cause and fix
================

The first logic run failed two checks. Structure found 20 unread inputs, the
reserved bits 30:29 of ``jet_in_data`` and bits 31:14 of ``reg_wdata``, which
no register is wide enough to hold. Crossings found 1,115 crossings with no
entry. Both were configuration, not design, faults: the reserved bits are now
listed with their reason, and the reset pins, the four synchronized levels of
the register port, the held request and read data and the chain end at
``scan_out`` are listed with their schemes. Both checks then passed.

The rtl check is a proof except at 741 points inside the lane multipliers,
which rest on random cycles, as sign-off notes.
