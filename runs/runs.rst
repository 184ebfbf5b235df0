.. ============================================================================
.. runs.rst  Table of the layout runs
.. ============================================================================

====
Runs
====

Each row is one run that decided something. Slack is at SS for setup and at
FF for hold, in ``func`` unless marked, and the records beside this file give
the cause and the outcome of each. (p.) marks the pileup revision, (g.)
the 1.2 GHz grade, and (e.) and (f.) the metal changes of the base revision
and of the grade (``ecf_tile-eco1``, ``ecf_tile_fast-eco1``), and (pg.) the
pileup revision at 1.2 GHz (``ecf_tile_fast-pileup``). (e2.), (f2.), (p2.)
and (pg2.) mark release 1.4's metal changes of those four layouts, and
(v.), (fv.), (pv.) and (pgv.) release 2.0's gated layouts
(``ecf_tile-v2``, ``ecf_tile_fast-v2``, ``ecf_tile-pileup-v2``,
``ecf_tile_fast-pileup-v2``). r15 gathers the grade's trial runs to global route and
its first, failed sign-off; its row gives the sign-off of its final flow,
from the record run of r16.

=====  ========  ===============  ============  ======  ============  =========  =====  ============  ===================================
Run    Commit    Stage reached    WNS (ps)      TNS     Hold          Overflow   DRC    Area (um2)    Record
=====  ========  ===============  ============  ======  ============  =========  =====  ============  ===================================
r01    7fd1502   synthesis        n/a           n/a     n/a           n/a        n/a    4,378 (5 l.)  ``r01_first_synthesis.rst``
                                                                                        4,819 (6 l.)
r02    8c1fc41   detailed place   +42.7         0       +22.4         0 (trial)  n/a    5,072 cells   ``r02_trial_placement.rst``
r03    124ee8d   GDS, sign-off    +25.3         0       +1.9          0          0      5,655 cells   ``r03_routed_six_lanes.rst``
r04    3b23289   function         n/a           n/a     n/a           n/a        n/a    n/a           ``r04_function_signoff.rst``
r05    124ee8d   logic, decks     n/a           n/a     n/a           n/a        0      n/a           ``r05_logic_and_decks.rst``
r06    480232e   RTL freeze       n/a           n/a     n/a           n/a        n/a    4,819 synth.  ``r06_rtl_freeze.rst``
r07    0e6ea35   make signoff     +25.3         0       +1.9          0          0      5,658 cells   ``r07_make_signoff.rst``
r08    72b275f   pileup, groups   +22.3         0       +5.0          0          0      6,018 cells   ``r08_pileup_layout.rst``
r09    da9a442   make signoff,    +25.3         0       +1.9          0          0      5,658 cells   ``r09_make_signoff_both.rst``
                 both revisions   +22.3 (p.)            +5.0 (p.)                        6,018 (p.)
r10    cfec2b3   GDS, both        +15.3         0       +4.0          0          0      n/a           ``r10_band_heights.rst``
                 revisions        +24.8 (p.)            +4.5 (p.)
r11    cfec2b3   detailed route   +15.3         0       +4.0          0          0      n/a           ``r11_first_route.rst``
                 (first route)    +24.8 (p.)            +4.5 (p.)
r12    7cc9623   clock tree to    +27.4         0       +3.5          0          0      n/a           ``r12_macro_clock_lead.rst``
                 sign-off groups  +25.9 (p.)            +5.7 (p.)
r13    f2a2064   release 1.0,     +20.3         0       +6.9          0          0      5,689 cells   ``r13_release_1_0.rst``
                 both revisions   +28.7 (p.)            +5.8 (p.)                        6,053 (p.)
r14    7058a30   GDS, sign-off,   +4.4          0       +3.0          0          0      5,872 (g.)    ``r14_grade_measurement.rst``
                 1.2 GHz grade
r15    37cd0db   global route,    +48.1 (g.)    0       +8.8 (g.)     0          0      5,891 (g.)    ``r15_grade_causes.rst``
                 sign-off, grade
r16    cf28615   release 1.1,     +20.3         0       +6.9          0          0      5,689 cells   ``r16_release_1_1.rst``
                 three layouts    +28.7 (p.)            +5.8 (p.)                       6,053 (p.)
                                  +48.1 (g.)            +8.8 (g.)                       5,891 (g.)
r17    4b6286c   ECO check,       +12.5         0       +7.5          n/a        0      n/a           ``r17_eco_check.rst``
                 three layouts    +21.9 (p.)            +4.8 (p.)
                                  +39.4 (g.)            +10.4 (g.)
r18    4d04811   GDS, sign-off,   +28.0         0       +3.4          0          0      5,759 cells   ``r18_spares_and_metal_change.rst``
                 spares, metal    +45.6 (g.)            +7.6 (g.)                       5,904 (g.)
                 change           -6.7 (p.)             +0.2 (p.)
r19    39ba3dc   release 1.2,     +28.0         0       +3.4          0          0      5,759 cells   ``r19_release_1_2.rst``
                 five layouts     +45.6 (g.)            +7.6 (g.)                       5,904 (g.)
                                  +28.0 (e.)            +3.4 (e.)                       5,759 (e.)
                                  +45.6 (f.)            +7.6 (f.)                       5,904 (f.)
                                  +18.2 (p.)            +2.5 (p.)                       6,145 (p.)
r20    1dd5d33   GDS, sign-off,   +47.7 (a)     0       +8.5 (a)      0          0      6,321 (a)     ``r20_pileup_grade.rst``
                 pileup grade     +47.7 (b)             +10.2 (b)                       6,322 (b)
                 (pg.), runs      +33.0 (c)             +6.5 (c)                        6,095 (c)
                 a to c
r21    5df55b1   release 1.3,     +28.0         0       +3.4          0          0      5,759 cells   ``r21_release_1_3.rst``
                 six layouts      +45.6 (g.)            +7.6 (g.)                       5,904 (g.)
                                  +28.0 (e.)            +3.4 (e.)                       5,759 (e.)
                                  +45.6 (f.)            +7.6 (f.)                       5,904 (f.)
                                  +18.2 (p.)            +2.5 (p.)                       6,145 (p.)
                                  +33.0 (pg.)           +6.5 (pg.)                      6,095 (pg.)
r22    6e832d5   release 1.4,     +28.0 (e2.)   0       +3.5 (e2.)    0          0      5,759 (e2.)   ``r22_tag_enable.rst``
                 tag enable in    +45.6 (f2.)           +7.7 (f2.)                      5,904 (f2.)
                 metal, ten       +18.2 (p2.)           +2.5 (p2.)                      6,145 (p2.)
                 layouts          +34.6 (pg2.)          +6.6 (pg2.)                     6,095 (pg2.)
r23    3a7b6e0   power tables,    n/a           n/a     n/a           n/a        n/a    n/a           ``r23_power.rst``
                 estimate of
                 the gated
                 netlists
r24    94bc5e9   release 2.0,     +21.1 (v.)    0       +1.6 (v.)     0          0      5,697 (v.)    ``r24_release_2_0.rst``
                 four gated       +20.1 (fv.)           +10.2 (fv.)                     5,952 (fv.)
                 layouts, runs    +21.0 (pv.)           +6.4 (pv.)                      6,029 (pv.)
                 a to e           +20.1 (pgv.)          +9.5 (pgv.)                     6,057 (pgv.)
r25    ff3d3d9   reset entry      +3.2 (v.)     0       +2.6 (v.)     0          0      5,723 (v.)    ``r25_reset_edges.rst``
                 edges, four      +21.9 (fv.)           +7.9 (fv.)                      6,028 (fv.)
                 layouts signed   +18.6 (pv.)           +5.2 (pv.)                      6,148 (pv.)
                 off again        +19.5 (pgv.)          +10.2 (pgv.)                    6,088 (pgv.)
=====  ========  ===============  ============  ======  ============  =========  =====  ============  ===================================
