=====================================
ECF Tagger Tile Integration Notes
=====================================

1. Design
=========

``ecf_tile`` is a hard ASAP7 block that computes the energy-correlation ratio
D2 of every jet from the clustering tile and returns one result per jet to the
trigger-decision block. The chip places twelve of them, one per azimuthal
sector, and routes a 320-bit bus from the preprocessor to the global sorter
through each one. The block runs ``clk`` at 1.06 GHz (0.943 ns) and its
register port on ``reg_clk`` at 100 MHz, asynchronous to ``clk``.

Two revisions ship in one outline with the same pins, so either revision drops
into the same slot. The base revision is the one for first-article parts. The
pileup revision adds pileup correction, a dR^2 cut and the ratio C2
(section 9). The function, ports and registers are specified in the ECF
Tagger Tile Specification and the ECF Tagger Tile Interface, and these notes
add what the chip needs to place, power, clock, time and test the block.

Every measured figure below names the run that produced it. The layouts
measured are those of run r09, in which both revisions were built from a
clean checkout and signed off. The base layout is the one of runs r03 and
r07, byte for byte. The layouts will be built once more for release 1.0,
with changed band heights, clock structure and routing, and every table of
measured figures will then be measured again. Section 11 gives the source of
each table.


2. Views
========

2.1 Files
---------

``make handoff`` writes the views of the base revision from its final routed
database into ``build/flow/handoff``, and ``make REVISION=pileup handoff``
those of the pileup revision into ``build/pileup/flow/handoff``. The files
are listed below. Each revision has its own copy of every file, under the
same names.

============================  =========================================  ==============  ==========
File                          Content                                    Corner          Mode
============================  =========================================  ==============  ==========
``ecf_tile.gds``              layout, merged with the standard cells     n/a             n/a
``ecf_tile.lef``              abstract: outline, pins, obstructions      n/a             n/a
``ecf_tile.v``                netlist without fill and tap cells         n/a             n/a
``ecf_tile.spef``             parasitics of the routed wires             one RC set      n/a
``ecf_tile_slow.lib``         timing view ``ecf_tile_slow``              SS, 0.63 V,     ``func``
                                                                         100 C
``ecf_tile_fast.lib``         timing view ``ecf_tile_fast``              FF, 0.77 V,     ``func``
                                                                         0 C
``ecf_tile_func.sdc``         constraints of the functional mode         all             ``func``
``ecf_tile_shift.sdc``        constraints of scan shift                  all             ``shift``
``ecf_tile_slow_clocks.txt``  clock arrivals at the registers            SS              ``func``
``ecf_tile_fast_clocks.txt``  clock arrivals at the registers            FF              ``func``
``manifest.txt``              sha256 of every file, commit and run       n/a             n/a
============================  =========================================  ==============  ==========

Each timing view is written in a session that loads its corner alone, from
the functional constraints without their ``set_driving_cell`` line. The view
therefore counts every arc from an ideal edge at the pin, and the chip's own
drivers set the input slews. The views carry setup, hold and clock-to-output
arcs for every port but ``scan_en``, which the functional constraints hold
low, a minimum period and pulse width for both clocks, and
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs that give the
insertion delay of each clock as a function of its slew at the pin. The
views leave out the path exceptions that end on a ``-to`` list. These are the
bounds between ``clk`` and ``reg_clk``, which no port arc takes. There is no
timing view of the ``shift`` mode, whose constraints are delivered as SDC.

One parasitic file serves both corners, as in sign-off, because the kit has
one set of extraction rules. The GDS holds the two macros (``fakeram7_64x28``
and ``fakeregfile_128x64``) as empty cells, because the platform ships no
layout for them (section 10).

2.2 Estimates in the views
--------------------------

Both macros have a typical timing view only, which sign-off derates by 10% at
every corner. The figures in the views that rest on these views are
estimates. They are the ``minimum_period`` arc of ``clk`` in both timing views,
which covers the paths into and out of the tables and banks, and the rows of
macro clock pins in the clock reports. No port path passes a table or a
bank, so the port arcs rest on the standard cells alone. The power and IR
figures of section 4 are estimates for the same reason.

2.3 Manifest
------------

``manifest.txt`` is written by ``flow/manifest.py`` at the end of the hand-off
step, each time the views are written again. It names the revision, the
commit of the checkout (``git describe`` and the full hash), whether the tree
was clean and which files differed from the commit if it was not, the make
command and the time of the run, and the sha256 of the final DEF, which
sign-off's report lists among its inputs. Each view then stands on a line of
its own with its sha256, in the format of ``sha256sum``, so that a received
folder is checked with the command below.

::

    grep -E '^[0-9a-f]{64}  ' manifest.txt | sha256sum -c

The views are build products and are not kept in the repository. The stamps
of the flow are content based, so views that are written again from the same
layout come out the same.


3. Outline and pins
===================

3.1 Outline
-----------

The block is a rectangle with its long side east-west. The figures below are
those of run r09 and are the same for both revisions, which sign-off holds
to the frozen outline.

==============================  ==========================================
Item                            Value (r09)
==============================  ==========================================
die (LEF ``SIZE``)              156.978 x 99.360 um, origin at the lower
                                left corner
core                            154.818 x 97.200 um, 1.08 um inside the die
                                on every side
die area                        15,597 um2, twelve tiles 187,168 um2
orientation                     R0, north up, as signed off
pins                            804 signal pins and 2 supply pins
==============================  ==========================================

The abstract gives no ``SYMMETRY``, and the block is placed R0 in every slot.
A mirrored tile would put ``pass_in`` on the east edge and move the feed
points of section 4, and it is not covered by sign-off.

3.2 Pins
--------

Pins are placed by a script from the port names and the outline alone, so
both revisions get the same positions. The abstracts of both revisions
compare equal pin for pin (section 3.4). Every signal pin is a rectangle
0.024 um wide and 0.084 um deep at the die edge. The edges, layers and spans
of the r09 abstracts are given below, as pin centres along the edge from the
die's lower left corner.

=====  ======================================  =====  =====  ======================  ================
Edge   Ports                                   Pins   Layer  Span (um)               Pitch (um)
=====  ======================================  =====  =====  ======================  ================
west   ``pass_in[319:0]``, bit 0 lowest        320    M4     y 3.372 to 95.964       0.288 to 0.336
east   ``pass_out[319:0]``, bit 0 lowest       320    M4     y 3.372 to 95.964       0.288 to 0.336
north  ``jet_in_ready``, ``jet_in_valid``,     34     M5     x 62.652 to 94.332      0.960
       ``jet_in_data[31:0]``
south  results, register port, scan, clocks    130    M5     x 19.644 to 137.292     0.912
       and resets
=====  ======================================  =====  =====  ======================  ================

``pass_out[b]`` lies at exactly the height of ``pass_in[b]``, so the bus
can pass the block's slot in straight tracks. The south pins are grouped by
interface, in the order below from west to east.

====================================  ======================
Ports                                 x (um), r09
====================================  ======================
``scan_in[7:0]``                      19.644 to 26.028
``result_valid``, ``result_ready``    26.940, 27.852
``result_data[31:0]``                 28.764 to 57.036
``clk``, ``rst_n``                    57.948, 58.860
``reg_clk``, ``reg_rst_n``            59.772, 60.684
``reg_req``, ``reg_write``,           61.596, 62.508, 63.420
``reg_ack``
``reg_addr[7:0]``                     64.332 to 70.716
``reg_wdata[31:0]``                   71.628 to 99.900
``reg_rdata[31:0]``                   100.812 to 129.084
``scan_en``                           129.996
``scan_out[7:0]``                     130.908 to 137.292
====================================  ======================

3.3 Routing over the block
--------------------------

The block routes its signals on M2 to M7 and uses M8 only for its supply
straps, which are also its supply pins. The abstract obstructs M1 to M8 over
the whole die. The chip must therefore route nothing over the block but its
own M9 supply straps, which cross the block's M8 pins with vias down to them
at the pitch of section 4.2. Signals of the chip go round the block.

3.4 Pins of both revisions
--------------------------

``make handoff-check`` reads both revisions' abstracts and fails unless the
macro size and origin are the same and every pin has the same name,
direction, use, layer and rectangles in both. ``make signoff`` runs it after
writing both revisions' views. On the r09 views it passed, and the two
abstracts were also identical byte for byte.

::

    PASS  size 156.978 x 99.36 um in both
    PASS  pins 806 of 806 with the same direction, use, layers and 814 shapes in both

Sign-off's frozen check holds the pileup layout to the base layout's ports,
pins, pin order and outline as well, and found no change in run r09.


4. Power
========

4.1 Supply pins
---------------

The supply pins are the block's M8 straps, five of each net, 0.8 um wide and
running the full core width (x 1.08 to 155.898 um). Their centres are given
below.

=====  ======  ==========================================  ==============
Net    Layer   Strap centres, y (um)                       Pitch per net
=====  ======  ==========================================  ==============
VDD    M8      6.68, 28.28, 49.88, 71.48, 93.08            21.6 um
VSS    M8      5.08, 26.68, 48.28, 69.88, 91.48            21.6 um
=====  ======  ==========================================  ==============

4.2 Feed points
---------------

Sign-off fed each net only where the chip's M9 straps are taken to cross the
block's M8 straps of that net, and took M9 and everything above it as ideal.
The crossings assumed are given below. They are 40 points for each net.

==================  ===============================================================
Item                Value
==================  ===============================================================
M9 straps           one of each net every 20 um, the first 10 um east of the core's
                    west edge
x of the crossings  11.08, 31.08, 51.08, 71.08, 91.08, 111.08, 131.08, 151.08 um
y of the crossings  the centres of the M8 straps of the same net (section 4.1)
==================  ===============================================================

The chip must keep its M9 straps of each net no more than 20 um apart over the
block, with a via stack to every M8 strap of that net at each crossing, and
no end of an M8 strap more than 10 um beyond its outermost crossing. A wider
pitch is not covered. The drop of an M8 span grows with the square of its
length, and M7 and M8 already take most of the block's drop budget (ECF
Tagger Tile Specification, section 8.3).

4.3 Drop and power
------------------

The drop and power below were measured by sign-off in run r09 on the
testbench's sustained workload (jets of 16 constituents back to back) at the
typical corner, 0.7 V. The current and the twelve-tile figures are derived
from the power. All of them rest on the macros' typical views and on the
specification's macro power (1.5 mW a table, 0.5 mW a bank), so they are
estimates.

==================================  ================  ================  ==========
Figure                              Base (r09)        Pileup (r09)      Limit
==================================  ================  ================  ==========
static drop, VDD                    8.85 mV, 1.26%    8.46 mV, 1.21%    21 mV, 3%
static drop, VSS                    8.59 mV, 1.23%    8.44 mV, 1.21%    21 mV, 3%
power, total                        47.5 mW           48.3 mW           none
power in the 22 macros              29.1 mW           29.1 mW           none
power of the clock network          3.6 mW            3.8 mW            none
leakage                             0.012 mW          0.012 mW          none
supply current at 0.7 V, derived    68 mA             69 mA             none
twelve tiles, derived               570 mW            579 mW            none
==================================  ================  ================  ==========

4.4 Share of the chip's drop
----------------------------

The block's limit is 3% of 0.7 V, which is 21 mV on each rail, counted from
the M9 crossings to the cells. The chip's drop from its supply down to the
crossings adds to it, so the chip's own grid must fit in the chip's total
budget less these 21 mV on each rail. The measured drop uses 42% of the
block's share. The chip should still reserve the whole 21 mV, because the
limit, not the measurement, is what every rebuild of the block is held to.


5. Clocks
=========

5.1 Clock pins
--------------

``clk`` drives every core register, the 22 macros through clock gates and
taps, and the clock gates of the pair unit, the lanes and the ratio unit.
``reg_clk`` drives the 63 registers of the register port. In ``func`` the two
are asynchronous, and in ``shift`` both run at 100 MHz in phase (section 8).
Their pin capacitance in the r09 timing views is 11.24 fF (``clk``) and
0.74 fF (``reg_clk``) at SS in the base. The ``reg_clk`` tree starts with a
chain of delay buffers at the pin, nine in the base and eight in the pileup
revision in r09. They bring its mean arrival within half a buffer of the
``clk`` tree's for scan shift.

5.2 Insertion delay
-------------------

The mean arrival of each clock at its registers, as sign-off measured it in
run r09, is given below. Registers are the rising-edge sinks of the tree,
without macros and clock gates, and an arrival is taken midway between the
early and the late edge. Sign-off's figures include the ``BUFx4_ASAP7_75t_R``
that the constraints put at every input, the clock pins among them.

===========  ======  ==============  ==============
Clock        Corner  Base (ps)       Pileup (ps)
===========  ======  ==============  ==============
``clk``      SS      318.8           320.5
``clk``      TT      222.4           224.8
``clk``      FF      168.2           170.9
``reg_clk``  SS      358.2           338.1
``reg_clk``  TT      245.7           231.2
``reg_clk``  FF      181.1           169.9
===========  ======  ==============  ==============

The hand-off step measures the same arrivals from an ideal edge at the pin,
as the timing views count them, and writes the first, mean and last arrival
of each clock to the clock reports of section 2.1. Its figures for the r09
layouts are given below. The registers are 6,123 (base) and 6,554 (pileup)
on ``clk`` and 63 on ``reg_clk``, and there are 40 macro clock pins. The
difference from the table above, about 35 ps for ``clk`` at SS, is the
modelled driver. The macro rows are estimates (section 2.2).

===========  ================  ======  ========================  ========================
Clock        Sinks             Corner  Base first, mean, last    Pileup first, mean, last
                                       (ps)                      (ps)
===========  ================  ======  ========================  ========================
``clk``      registers         SS      253.9, 283.7, 331.5       259.1, 287.6, 331.5
``clk``      registers         FF      140.5, 154.9, 177.7       140.6, 157.9, 181.2
``clk``      macro clock pins  SS      201.7, 263.6, 334.9       212.7, 261.2, 327.2
``clk``      macro clock pins  FF      121.1, 142.8, 179.6       123.2, 142.5, 177.7
``reg_clk``  registers         SS      347.6, 348.5, 349.3       330.6, 331.4, 332.2
``reg_clk``  registers         FF      175.7, 176.7, 177.5       165.5, 166.7, 167.3
===========  ================  ======  ========================  ========================

5.3 Port budgets and skew
-------------------------

Every input and output delay of the constraints counts from the mean clock
arrival at the block's registers, not from the clock pin. The constraints
take as reference the register whose arrival lies nearest that mean. The
chip's tree should therefore treat each clock pin as a sink whose insertion
delay is the mean of section 5.2, and balance the registers that talk to the
block to the edge that the block's mean register sees. The
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the timing views
span the earliest and the latest sink, macros included, with the 5% derate,
and are not the point to balance to.

The registers on port paths lie within the offsets below from the mean
arrival, as sign-off measured them in run r09. The limit is 5% of the period
of each clock.

===========  ======  ================  ================  ===========
Clock        Corner  Base (ps)         Pileup (ps)       Limit (ps)
===========  ======  ================  ================  ===========
``clk``      SS      44.1 (722 regs)   40.7 (718 regs)   47.15
``clk``      TT      29.1              28.7              47.15
``clk``      FF      20.8              21.8              47.15
``reg_clk``  SS      0.9 (58 regs)     0.5 (58 regs)     500
``reg_clk``  FF      0.9               1.5               500
===========  ======  ================  ================  ===========

The clock slew at the registers at TT is 42.3 ps in the base and 39.8 ps in
the pileup revision (limit 60 ps, r09).


6. Interfaces
=============

6.1 Port budgets
----------------

Each port group has the budget below, counted from the mean clock arrival
(section 5.3). The delay outside is what the chip may spend between the block's
pin and the register at the other end, including that register's clock-to-
output or setup and the skew of its clock against the block's mean arrival.
Every input delay and every output delay has a minimum of 0 ps. Sign-off
assumed every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded
with 4 fF.

===============================================  ====  ===========  =============  ==============
Ports                                            Dir   Clock        Delay outside  Budget inside
===============================================  ====  ===========  =============  ==============
``jet_in_valid``, ``jet_in_data``                in    ``clk``      380 ps         475 ps
``jet_in_ready``                                 out   ``clk``      380 ps         428 ps
``pass_in``                                      in    ``clk``      425 ps         430 ps
``pass_out``                                     out   ``clk``      470 ps         338 ps
``result_ready``                                 in    ``clk``      515 ps         346 ps
``result_valid``, ``result_data``                out   ``clk``      515 ps         293 ps
``scan_en``, ``scan_in`` (``func``)              in    ``clk``      380 ps         475 ps
``scan_out`` (``func``)                          out   ``clk``      380 ps         428 ps
``reg_req``, ``reg_write``, ``reg_addr``,        in    ``reg_clk``  4 ns           5.6 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``                       out   ``reg_clk``  4 ns           5.6 ns
every port in ``shift`` (10 ns clocks)           both  both         4 ns           5.6 ns
===============================================  ====  ===========  =============  ==============

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins. Each is bounded
from its pin to the first register of its synchronizer by one period of its
clock (943 ps and 10 ns) and has no hold check.

6.2 Slack at the ports
----------------------

The worst slack of each port group in ``func``, setup at SS and hold at FF,
is given below from sign-off's timing tables of run r09. For an input group
it is the worst slack among the endpoints whose worst path starts at that
group.

===============================================  ==========  ==========  ==========  ==========
Ports                                            Base setup  Base hold   Pileup      Pileup
                                                 SS (ps)     FF (ps)     setup SS    hold FF
===============================================  ==========  ==========  ==========  ==========
``jet_in_valid``, ``jet_in_data``                260.7       19.5        262.5       10.4
``jet_in_ready``                                 282.3       89.0        248.9       103.1
``pass_in``                                      216.0       13.6        195.3       13.2
``pass_out``                                     149.2       44.2        161.3       44.1
``result_ready``                                 25.3        26.8        24.2        22.1
``result_valid``, ``result_data``                208.7       52.4        194.2       46.0
``scan_in`` (``func``)                           205.5       16.2        288.9       8.6
``scan_out`` (``func``)                          230.5       82.1        191.5       87.0
register-port inputs                             5,507.7     3.9         5,567.4     5.0
``reg_ack``, ``reg_rdata``                       5,671.7     53.2        5,673.4     52.8
``rst_n`` (bound of 943 ps)                      522.6       none        527.5       none
===============================================  ==========  ==========  ==========  ==========

``result_ready`` is the block's worst setup path at SS in the base revision,
and in the pileup revision it comes within 2 ps of the worst. Every minimum
delay outside is 0 ps, so the hold column is what the chip may lose beyond
that, to clock skew for example. The register-port inputs have the least,
3.9 ps in the base and 5.0 ps in the pileup revision.

6.3 Pass-through bus
--------------------

``pass_out`` equals ``pass_in`` delayed by exactly two ``clk`` cycles, the
bus's latency budget. Stage 1 is a column of 320 registers along the west
edge and stage 2 a column along the east edge, so a whole cycle is spent
crossing the block between the stages. Neither stage has a reset, and the bus
keeps flowing through a reset of either domain. ``pass_out`` is unknown for
the first two cycles after ``clk`` starts and is data, not a control output.
The chip gets 425 ps from the preprocessor to the west pins and 470 ps from
the east pins onward to the sorter (section 6.1).

6.4 Results and the decision block
----------------------------------

``result_valid`` and ``result_data`` come straight from registers through an
output buffer, and ``result_ready`` drives only the output register's load
enable, the result queue's pointers and a transfer counter, through one gate
(ECF Tagger Tile Interface, section 4). The decision block is distant, so
the result interface has the largest outside delays, 515 ps each way, and the
block keeps the rest of the cycle.

The chip's route from the result pins (x 26.9 to 57.0 um on the south edge)
to the decision block must fit, with its repeaters, the decision block's
setup and the skew between its clock and the block's mean arrival, in
515 ps. The same holds for ``result_ready`` back from the decision block's
register to the pin. If the route needs a register stage, that stage must be
a buffer of two entries and not a plain register on each signal, because
``result_ready`` acts in the cycle in which it is seen.


7. Resets
=========

7.1 Order and duration
----------------------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active
low, asserted asynchronously at the pins, and released through a
two-register synchronizer in their own domain, so the chip needs no
synchronizer of its own. Each pin must stay low for at least three cycles of
its own clock, with that clock running. The two may be asserted and released
in either order, and they may overlap. A register request held through both
is performed once, after both domains have left reset.

7.2 Each reset alone
--------------------

What each reset does alone is given below. The ECF Tagger Tile Interface,
section 9, specifies it in full.

=============================  ==================================================  ==================================================
Item                           ``rst_n`` alone                                     ``reg_rst_n`` alone
=============================  ==================================================  ==================================================
core registers, counters,      return to their reset values                        unchanged
thresholds
jets in the store and in       discarded without a result                          keep flowing
flight
register side                  not reset, holds ``reg_ack`` low while it sees      returns to idle, ``reg_ack`` low, ``reg_rdata`` 0,
                               the core's reset                                    a pending request dropped
pending register request       performed once after the reset while ``reg_req``    must be sent again
                               is held
pass-through                   keeps flowing                                       keeps flowing
=============================  ==================================================  ==================================================

7.3 First transfer after a reset
--------------------------------

The first cycle in which each port accepts a transfer is given below. No
port accepts a transfer while the logic behind it is in reset.

=============================  ===========================================================
Port                           First transfer
=============================  ===========================================================
``jet_in_*``                   at the first ``clk`` edge with ``jet_in_ready`` high, at
                               most 8 ``clk`` cycles after ``rst_n`` rises
``result_*``                   with the first new result, ``result_valid`` staying low
                               until then
register port                  a request held from the first ``reg_clk`` cycle after
                               either pin rises is acknowledged at most 16 ``reg_clk``
                               cycles after that pin rises
``pass_in``, ``pass_out``      every cycle, from two cycles after ``clk`` starts
=============================  ===========================================================


8. Scan
=======

Every register is a scan register on one of eight chains, ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` drives the scan enable of every register and the
test enable of every clock gate through a buffer tree, so every register is
clocked in shift. It must be held low in functional operation, where its
budget is that of section 6.1. In shift the chip must drive ``scan_en`` high
and both ``clk`` and ``reg_clk`` at 100 MHz from the tester, in phase at the
pins. The shift constraints time the two clocks as one domain with no skew
between the pins.

A chain that passes from ``clk`` registers to ``reg_clk`` registers does so
once, through a lockup latch (``DLLx1``) that holds the last ``clk`` bit for
half a cycle. The scan register has only an inverting output, so a chain
with an odd number of registers delivers the complement of what was shifted
in. The chains of the r09 layouts, as the project's scan trace found them,
are given below. Their shift simulation passed in run r09.

======  =============  ================================  =====  =============  ================================  =====
Chain   Base flops     Base domains                      Inv.   Pileup flops   Pileup domains                    Inv.
======  =============  ================================  =====  =============  ================================  =====
0       774            711 ``clk``, ``scan_lockup_0``,   no     828            767 ``clk``, ``scan_lockup_0``,   no
                       63 ``reg_clk``                                          61 ``reg_clk``
1       774            ``clk``                           no     827            825 ``clk``, ``scan_lockup_1``,   yes
                                                                               2 ``reg_clk``
2 to 7  773 each       ``clk``                           yes    827 each       ``clk``                           yes
======  =============  ================================  =====  =============  ================================  =====

In ``shift`` the worst setup slack was 4.81 ns (base) and 4.80 ns (pileup) at
SS, and the worst hold slack 1.9 ps and 5.0 ps at FF, in run r09.


9. Revisions
============

The base revision is the one for first-article parts. The pileup revision
takes its place once the trigger menu group approves pileup correction. Both
have the same outline, pins, clocks and targets, so the chip swaps the
revision's views and nothing else. Its timing and power must be run again
with the other revision's timing views, parasitics and netlist, which differ.
With its pileup registers at their reset values the pileup revision returns
the base revision's result word in every field but ``c2`` and ``c2_pass``.

Software and test tell the revisions apart by the registers below (ECF Tagger
Tile Interface, section 5).

=============================  ======================  =======================
Read after reset               Base                    Pileup
=============================  ======================  =======================
``ID`` (0x00)                  0xECF00001              0xECF00002
``DR2_CUT`` (0x14)             0, reserved             4095
``C2_THR0`` (0x10)             0, reserved             16
result bits 13:4 and 2         ``c2`` and ``c2_pass``  C2 and its decision
                               always 0
=============================  ======================  =======================


10. Limits and what was not checked
===================================

The items below were not checked, or hold only with the reservation given.

* DRC ran on 36 of the die's 160 windows in each revision, as sign-off
  samples a die of this size (run r09). The other windows are unchecked.
* The macros are black boxes in DRC and LVS, and their layout is an empty
  cell in the GDS, because the platform ships none. The chip must merge the
  macros' layouts and check them. LVS traced the metal to the cells' pins
  without extracting devices, because the kit has no LVS deck.
* The kit has no antenna rules, and antennas were not checked.
* Both macros have typical-only timing views. The paths into and out of
  them, the ``minimum_period`` of ``clk`` in the timing views, the power and
  the IR drop are estimates (section 2.2).
* The power comes from a simulation without cell delays, so glitch power is
  left out. The IR drop is static. No dynamic drop was analysed.
* The drop holds for M9 crossings every 20 um at most (section 4.2). A wider
  pitch and the chip's own grid were not analysed.
* The timing views are at SS and FF in ``func`` only and leave out the bounds
  between ``clk`` and ``reg_clk``. Sign-off also timed the typical corner and
  the ``shift`` mode.
* The views' parasitics are the flow's own extraction, and the timing views
  are written by the flow's timer. Sign-off extracted the layout again and
  timed it with its own timer. The timing views were not compared with
  sign-off's slacks of section 6.2.
* Every figure here is of the r09 layouts. The release 1.0 layouts change the
  band heights, the clock structure and the routing, and keep the outline
  and the pins.


11. Sources of the figures
==========================

Each table of measured figures comes from the source below. All of them were
taken on the r09 layouts, whose final DEF files have the sha256 prefixes
0e7a72fa (base) and f4b0533e (pileup), as the manifests and sign-off's
reports list them.

==================================  ============================================================
Tables                              Source
==================================  ============================================================
outline (3.1)                       sign-off report of run r09
pins (3.2, 3.4)                     the r09 abstracts and the pin check of the hand-off step
supply pins, feed points (4.1,      the r09 abstracts, the sign-off configuration
4.2)
drop and power (4.3)                sign-off report of run r09, IR and power checks
mean arrival, port skew, slew       sign-off report of run r09, clock check
(5.2, 5.3)
first, mean and last arrival (5.2)  clock reports of the hand-off step on the r09 layouts
slack at the ports (6.2)            sign-off's timing tables of run r09, ``func`` at SS and FF
chains (8)                          the project's scan trace on the r09 layouts
shift slack (8)                     sign-off report of run r09
==================================  ============================================================
