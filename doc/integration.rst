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
into the same slot. The pileup revision adds pileup correction, a dR^2 cut
and the ratio C2 (section 9). A 1.2 GHz grade of the base revision drops
into the same slot as well (section 12), and so does the pileup revision at
1.2 GHz (section 14). Release 1.4 adds a register that silences the tags
(section 15). The function, ports and registers are specified
in the ECF Tagger Tile Specification and the ECF Tagger Tile Interface, and
these notes add what the chip needs to place, power, clock, time and test the
block.

Every measured figure below names the run that produced it. The layouts
measured are those of run r13, the release 1.0 run, in which both revisions
are built from a clean checkout. Against the layouts of run r09, the band
heights follow from the units' areas, the lanes start on a 144 nm step, the
pass-through registers are moved to their pins' rows, the pair unit's clock
gate is clocked ahead of its registers, every scan chain ends on a ``clk``
register, and the router runs once with its seed pinned. The outline and the
pins are unchanged. Section 11 gives the source of each table.


2. Views
========

2.1 Files
---------

``make handoff`` writes the views of the base revision from its final routed
database into ``build/flow/handoff``, ``make REVISION=pileup handoff``
those of the pileup revision into ``build/pileup/flow/handoff``, and
``make REVISION=fast handoff`` those of the 1.2 GHz grade into
``build/fast/flow/handoff`` (section 12). The files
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
views leave out the path exceptions that end on a ``-to`` list, which are
the bounds between ``clk`` and ``reg_clk``. Of the port paths, only those of
the scan inputs whose chain starts on a ``reg_clk`` register (section 8) take
such a bound. In the r13 views ``scan_in[0]``, and in the base also
``scan_in[1]``, therefore have their setup and hold arcs against ``reg_clk``,
whereas the functional constraints time these pins against ``clk`` and bound
the path by one ``clk`` period. There is no timing view of the ``shift``
mode, whose constraints are delivered as SDC.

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
those of run r13 and are the same for both revisions, which sign-off holds
to the frozen outline.

==============================  ==========================================
Item                            Value (r13)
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
of the r13 abstracts are given below, as pin centres along the edge from the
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
Ports                                 x (um), r13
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
writing both revisions' views. On the r13 views it passed, and the two
abstracts were also identical byte for byte. They are also identical to the
abstract of run r09.

::

    PASS  size 156.978 x 99.36 um in both
    PASS  pins 806 of 806 with the same direction, use, layers and 814 shapes in both

Sign-off's frozen check holds the pileup layout to the base layout's ports,
pins, pin order and outline as well, and found no change in run r13.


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

The drop and power below were measured by sign-off in run r13 on the
testbench's sustained workload (jets of 16 constituents back to back) at the
typical corner, 0.7 V. The current and the twelve-tile figures are derived
from the power. All of them rest on the macros' typical views and on the
specification's macro power (1.5 mW a table, 0.5 mW a bank), so they are
estimates.

==================================  ================  ================  ==========
Figure                              Base (r13)        Pileup (r13)      Limit
==================================  ================  ================  ==========
static drop, VDD                    8.23 mV, 1.18%    8.45 mV, 1.21%    21 mV, 3%
static drop, VSS                    8.18 mV, 1.17%    9.01 mV, 1.29%    21 mV, 3%
power, total                        47.3 mW           48.2 mW           none
power in the 22 macros              29.1 mW           29.1 mW           none
power of the clock network          3.5 mW            3.7 mW            none
leakage                             0.011 mW          0.012 mW          none
supply current at 0.7 V, derived    68 mA             69 mA             none
twelve tiles, derived               568 mW            579 mW            none
==================================  ================  ================  ==========

4.4 Share of the chip's drop
----------------------------

The block's limit is 3% of 0.7 V, which is 21 mV on each rail, counted from
the M9 crossings to the cells. The chip's drop from its supply down to the
crossings adds to it, so the chip's own grid must fit in the chip's total
budget less these 21 mV on each rail. The largest measured drop, 9.01 mV on
VSS in the pileup revision, uses 43% of the block's share. The chip should
still reserve the whole 21 mV, because the limit, not the measurement, is what
every rebuild of the block is held to.


5. Clocks
=========

5.1 Clock pins
--------------

``clk`` drives every core register, the 22 macros through clock gates and
taps, and the clock gates of the pair unit, the lanes and the ratio unit.
``reg_clk`` drives the 63 registers of the register port. In ``func`` the two
are asynchronous, and in ``shift`` both run at 100 MHz in phase (section 8).
The pin capacitance of the clocks in the r13 timing views is given below.

===========  ==========  ==========  ==========  ==========
Pin          Base SS     Base FF     Pileup SS   Pileup FF
===========  ==========  ==========  ==========  ==========
``clk``      7.45 fF     7.87 fF     8.66 fF     9.08 fF
``reg_clk``  0.69 fF     0.76 fF     0.73 fF     0.80 fF
===========  ==========  ==========  ==========  ==========

The ``reg_clk`` tree starts with a chain of eight delay buffers
(``BUFx2_ASAP7_75t_R``) at the pin in both revisions. Shift times both clocks
as one domain, so the tree builder adds these buffers while, by its own
estimate, the mean arrival of the ``reg_clk`` registers falls short of that
of the ``clk`` registers by more than half a buffer. It ended at 339.5 ps
against 337.2 ps in the base and 340.8 ps against 331.0 ps in the pileup
revision. The arrivals of the routed layouts are those of section 5.2.

Every macro clock pin is clocked about 60 ps ahead of the registers that drive
the macro (ECF Tagger Tile Specification, section 6.2). The pair unit's gate
clocks the write pins of all 18 tables as well as the unit's own registers. It
is clocked from the earliest net of the ungated ``clk`` tree, and a chain of
``BUFx6f_ASAP7_75t_R`` delay buffers between the gate and its register tree
holds those registers at the arrival that the tree builder gave them. The tree
builder taps each cluster of write pins from the gate's output, from a point
of the chain or from the root of the register tree, by the rule of that
section. The chain and the leads are given below, after the clock tree at
SS (the tree stage's estimate) and on the routed layouts at SS and FF (the
ECO step's report on extracted wires, each pin traced up to its gate and
held against the mean of that gate's registers). The routed figures were
taken on the r16 layouts, which are byte for byte those of r13.

==========================================  ================  ================
Item                                        Base (r13)        Pileup (r13)
==========================================  ================  ================
delay buffers after the pair unit's gate    4                 2
lead of the 40 macro clock pins, SS, tree   55.9 to 62.7 ps   53.5 to 68.5 ps
lead routed, SS (r16)                       52.1 to 66.7 ps   51.2 to 66.6 ps
lead routed, FF (r16)                       25.0 to 37.8 ps   27.2 to 37.1 ps
==========================================  ================  ================

5.2 Insertion delay
-------------------

The mean arrival of each clock at its registers, as sign-off measured it in
run r13, is given below. Registers are the rising-edge sinks of the tree,
without macros and clock gates, and an arrival is taken midway between the
early and the late edge. Sign-off's figures include the ``BUFx4_ASAP7_75t_R``
that the constraints put at every input, the clock pins among them.

===========  ======  ==============  ==============
Clock        Corner  Base (ps)       Pileup (ps)
===========  ======  ==============  ==============
``clk``      SS      313.2           306.7
``clk``      TT      218.9           213.2
``clk``      FF      166.3           161.3
``reg_clk``  SS      334.9           336.2
``reg_clk``  TT      228.5           230.1
``reg_clk``  FF      168.0           169.7
===========  ======  ==============  ==============

The hand-off step measures the same arrivals from an ideal edge at the pin,
as the timing views count them, and writes the first, mean and last arrival
of each clock to the clock reports of section 2.1. Its figures for the r13
layouts are given below. The registers are 6,123 (base) and 6,554 (pileup)
on ``clk`` and 63 on ``reg_clk``, and there are 40 macro clock pins. The
difference from the table above, 26 ps (base) and 30 ps (pileup) for ``clk``
at SS, is mostly the modelled driver. The macro rows are estimates
(section 2.2).

===========  ================  ======  ========================  ========================
Clock        Sinks             Corner  Base first, mean, last    Pileup first, mean, last
                                       (ps)                      (ps)
===========  ================  ======  ========================  ========================
``clk``      registers         SS      265.2, 287.0, 303.7       250.8, 276.7, 303.7
``clk``      registers         FF      139.0, 155.3, 167.5       129.1, 149.2, 161.9
``clk``      macro clock pins  SS      218.3, 236.4, 245.7       200.9, 229.7, 247.6
``clk``      macro clock pins  FF      114.3, 126.1, 133.2       110.0, 122.0, 128.9
``reg_clk``  registers         SS      323.0, 323.9, 324.8       321.8, 322.8, 323.5
``reg_clk``  registers         FF      162.8, 163.2, 163.7       161.8, 164.0, 164.7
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
arrival, as sign-off measured them in run r13. The limit is 5% of the period
of each clock.

===========  ======  ================  ================  ===========
Clock        Corner  Base (ps)         Pileup (ps)       Limit (ps)
===========  ======  ================  ================  ===========
``clk``      SS      22.2 (724 regs)   24.9 (724 regs)   47.15
``clk``      TT      18.4              20.6              47.15
``clk``      FF      15.9              18.7              47.15
``reg_clk``  SS      1.6 (58 regs)     1.1 (58 regs)     500
``reg_clk``  FF      1.1               2.5               500
===========  ======  ================  ================  ===========

The clock slew at the registers at TT is 39.9 ps in the base and 47.0 ps in
the pileup revision (limit 60 ps, r13).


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
is given below from sign-off's timing tables of run r13. For an input group
it is the worst slack among the endpoints whose worst path starts at that
group.

===============================================  ==========  ==========  ==========  ==========
Ports                                            Base setup  Base hold   Pileup      Pileup
                                                 SS (ps)     FF (ps)     setup SS    hold FF
===============================================  ==========  ==========  ==========  ==========
``jet_in_valid``, ``jet_in_data``                259.6       10.3        275.3       12.0
``jet_in_ready``                                 200.1       126.0       204.2       128.0
``pass_in``                                      236.4       21.7        259.7       14.9
``pass_out``                                     149.7       46.6        135.7       41.9
``result_ready``                                 50.1        18.9        60.8        17.8
``result_valid``, ``result_data``                215.5       46.6        168.7       46.9
``scan_in`` (``func``)                           20.3        9.9         35.5        11.8
``scan_out`` (``func``)                          179.5       56.1        190.5       76.1
register-port inputs                             5,423.5     9.0         5,570.7     6.6
``reg_ack``, ``reg_rdata``                       5,599.5     60.6        5,534.8     51.0
``rst_n`` (bound of 943 ps)                      531.8       none        528.1       none
===============================================  ==========  ==========  ==========  ==========

``scan_in`` has the least setup slack of any port group. Its worst path
ends on the first register of a chain that changes domain, which is a
``reg_clk`` register, and the functional constraints bound that path from
the ``clk``-timed pin by one ``clk`` period. In the base revision it is also
the block's worst setup path at SS. In the pileup revision the worst,
28.7 ps, lies inside a lane. Every minimum delay outside is 0 ps, so the hold
column is what the chip may lose beyond that, to clock skew for example. The
register-port inputs have the least, 9.0 ps in the base and 6.6 ps in the
pileup revision.

6.3 Pass-through bus
--------------------

``pass_out`` equals ``pass_in`` delayed by exactly two ``clk`` cycles, the
bus's latency budget. Stage 1 is a column of 320 registers along the west edge
and stage 2 a column along the east edge, so a whole cycle is spent crossing
the block between the stages. Placement moves each register to the row of its
pin. In run r13 the farthest stage 1 register lies 3.4 um (base) and 2.8 um
(pileup) from its pin, and the farthest stage 2 register 9.6 um and 4.3 um.
Neither stage has a reset, and the bus keeps flowing through a reset of either
domain. ``pass_out`` is unknown for the first two cycles after ``clk`` starts
and is data, not a control output. The chip gets 425 ps from the preprocessor
to the west pins and 470 ps from the east pins onward to the sorter (section
6.1).

6.4 Results and the decision block
----------------------------------

``result_data`` comes straight from registers through an output buffer, and
``result_valid`` from a register through the gate with which the core's reset
holds it low. ``result_ready`` drives only the output register's load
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
register port                  with both clocks at their rated frequency, a request
                               held from the first ``reg_clk`` cycle after either pin
                               rises is acknowledged at most 16 ``reg_clk`` cycles
                               after that pin rises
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

A chain that holds registers of both clocks takes its ``reg_clk`` registers
first and passes once, through a lockup latch (``DLLx1``) that holds the last
``reg_clk`` bit for half a cycle, to its ``clk`` registers. Every chain
therefore ends on a ``clk`` register, the clock that ``scan_out`` is timed
against. The scan register has only an inverting output, so a chain with an
odd number of registers delivers the complement of what was shifted in. The
chains of the r13 layouts, as the project's scan trace found them, are given
below in shift order from ``scan_in``. Their shift simulation passed in
run r13.

======  =============  ================================  =====  =============  ================================  =====
Chain   Base flops     Base domains                      Inv.   Pileup flops   Pileup domains                    Inv.
======  =============  ================================  =====  =============  ================================  =====
0       774            60 ``reg_clk``,                   no     828            63 ``reg_clk``,                   no
                       ``scan_lockup_0``, 714 ``clk``                          ``scan_lockup_0``, 765 ``clk``
1       774            3 ``reg_clk``,                    no     827            ``clk``                           yes
                       ``scan_lockup_1``, 771 ``clk``
2 to 7  773 each       ``clk``                           yes    827 each       ``clk``                           yes
======  =============  ================================  =====  =============  ================================  =====

In ``shift`` the worst setup slack was 4.62 ns in both revisions at SS, and
the worst hold slack 6.9 ps (base) and 5.8 ps (pileup) at FF, in run r13.


9. Revisions
============

First-article parts use the base revision. Pileup correction awaits the
trigger menu group's approval, so both revisions ship (ECF Tagger Tile
Specification, section 10). Both have the same outline, pins, clocks and
targets, so the chip swaps the revision's views and nothing else. Its timing
and power must be run again with the other revision's timing views, parasitics
and netlist, which differ. With its pileup registers at their reset values the
pileup revision returns the base revision's result word in every field but
``c2`` and ``c2_pass``.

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
  samples a die of this size (run r13). The other windows are unchecked.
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
* The leads of the macro clock pins are measured on the routed layouts by
  the flow's own timer on its own extraction, not by sign-off (section 5.1).


11. Sources of the figures
==========================

Each table of measured figures comes from the source below. All of them were
taken on the r13 layouts, whose final DEF files have the sha256 prefixes
e52bf47b (base) and ae68ffee (pileup), as the manifests and sign-off's
reports list them, or on the r16 layouts, which are those two and the
grade's, 48ada30c.

==================================  ============================================================
Tables                              Source
==================================  ============================================================
outline (3.1)                       sign-off report of run r13
pins (3.2, 3.4)                     the r13 abstracts and the pin check of the hand-off step
supply pins, feed points (4.1,      the r13 abstracts, the sign-off configuration
4.2)
drop and power (4.3)                sign-off report of run r13, IR and power checks
pin capacitance (5.1)               the r13 timing views
delay buffers, macro clock leads    the clock tree step of run r13, its log and its report of
(5.1)                               the macro clock taps
mean arrival, port skew, slew       sign-off report of run r13, clock check
(5.2, 5.3)
first, mean and last arrival (5.2)  clock reports of the hand-off step on the r13 layouts
slack at the ports (6.2)            sign-off's timing tables of run r13, ``func`` at SS and FF
pass-through registers (6.3)        the flow's report of the pass-through registers' distance
                                    from their pins, after the final ECO of run r13
chains (8)                          the project's scan trace on the r13 layouts, with each
                                    register's clock from sign-off's timing tables
shift slack (8)                     sign-off report of run r13
routed macro clock leads (5.1,      the ECO step's clock lead report on the r16 layouts
12.3)
the grade's clock arrivals (12.3)   clock reports of the hand-off step on the r16 grade layout
the grade's leakage (12.3)          ``vt_leakage.txt`` and ``final_leakage.txt`` of the r16
                                    grade flow, TT and SS each in a session of its own
the grade's power, drop, slack      sign-off report and timing tables of run r16, grade
and skew (12.3, 12.4)
==================================  ============================================================


12. The 1.2 GHz grade
=====================

12.1 What it is
---------------

The grade is the base revision with ``clk`` at 1.2 GHz (0.833 ns). It is the
base revision's netlist, laid out again in the same outline with the same
pins, so it drops into the same slot, and its function, registers and
result word are the base revision's (``ID`` reads 0xECF00001). ``make
fast`` builds it in ``build/fast/flow``, and its hand-off views, under the
names of section 2.1, lie in ``build/fast/flow/handoff`` with their
manifest. The figures below are those of run r16, the release 1.1 run, on
the layout whose final DEF has the sha256 prefix 48ada30c.

12.2 Period and budgets
-----------------------

The corner, OCV, uncertainties, ``reg_clk`` and the ``shift`` mode are the
1.06 GHz grade's. Each port budget is the share of the core period that the
1.06 GHz budgets give, rounded up (ECF Tagger Tile Specification, section
12.1):

===============================================  ====  =======  =============  ==============
Ports                                            Dir   Share    Delay outside  Budget inside
===============================================  ====  =======  =============  ==============
``jet_in_valid``, ``jet_in_data``                in    40.3%    335.7 ps       411.7 ps
``jet_in_ready``                                 out   40.3%    335.7 ps       362.3 ps
``pass_in``                                      in    45.1%    375.7 ps       373.6 ps
``pass_out``                                     out   49.9%    415.7 ps       282.3 ps
``result_ready``                                 in    54.7%    455.7 ps       297.4 ps
``result_valid``, ``result_data``                out   54.7%    455.7 ps       242.3 ps
``scan_en``, ``scan_in`` (``func``)              in    40.3%    335.7 ps       411.7 ps
``scan_out`` (``func``)                          out   40.3%    335.7 ps       362.3 ps
register port (``reg_clk``, 10 ns)               both  n/a      4 ns           5.6 ns
every port in ``shift`` (10 ns clocks)           both  n/a      4 ns           5.6 ns
===============================================  ====  =======  =============  ==============

``rst_n`` and the crossings between ``clk`` and ``reg_clk`` are bounded by
833 ps. The grade's ``ecf_tile_func.sdc`` sets these five values at its top
and is otherwise the base revision's file, so the chip reads it as it is.
The result interface keeps 455.7 ps outside the block, against 515 ps in
the 1.06 GHz grade: the route to the decision block of section 6.4 must fit
in that.

12.3 What differs for the chip
------------------------------

The outline, pins, supply pins, feed points, routing over the block, resets,
scan chains and registers are those of sections 3, 4, 7 and 8, and the
hand-off pin check found the grade's abstract equal to the base's. The chip
swaps the views and the constraints, and times the slot at 0.833 ns. What
else differs:

* Timing views. Both views (SS and FF) are written with the grade's
  constraints, so their minimum period and port arcs are the grade's.
* Clock arrivals. The result and ratio units' registers are clocked at the
  core's mean arrival rather than up to 45 ps before it, and the register
  port's registers ahead of the core's. The hand-off step's figures, from an
  ideal edge at the pin:

  ===========  ======  =======================  =======================
  Clock        Corner  Base first, mean, last   Grade first, mean, last
                       (ps)                     (ps)
  ===========  ======  =======================  =======================
  ``clk``      SS      265.2, 287.0, 303.7      284.7, 314.1, 334.2
  ``clk``      FF      139.0, 155.3, 167.5      152.1, 169.4, 181.4
  ``reg_clk``  SS      323.0, 323.9, 324.8      268.6, 269.8, 270.9
  ``reg_clk``  FF      162.8, 163.2, 163.7      135.3, 135.9, 136.4
  ===========  ======  =======================  =======================

  The ``reg_clk`` tree starts with five delay buffers at the pin, against
  eight in both revisions. In ``shift``, where both clocks come from the
  tester in phase, the register port's registers are thus clocked 44 ps
  (SS) and 34 ps (FF) before the core's mean, against 37 ps after it at SS
  in the base. The
  first register of chains 0 and 1 is a ``reg_clk`` register that takes
  ``scan_in`` straight from its pin, and this lead holds it at FF without
  a delay cell that the functional bound would not take.
* SLVT. 1,122 cells (2.7%) are SLVT, on the cones of the lanes' products,
  the pair engines and the ratio sums; the SLVT check counts 2.7% of the
  cells against the specification's 32%.
* Leakage. The cells' leakage rises with SLVT, by the project's leakage step
  on the layout before and after the SLVT stage, each corner in a session of
  its own (the macros excluded):

  ==========================  ===========  ===========
  Layout                      TT           SS
  ==========================  ===========  ===========
  before the SLVT stage       16.2 uW      168.9 uW
  after the SLVT stage        25.6 uW      222.5 uW
  final, grade                25.6 uW      222.5 uW
  final, base                 9.8 uW       108.8 uW
  ==========================  ===========  ===========

* Hold buffers. 761 (711 at the tree, 30 for shift, 2 at global route, 18
  at the ECO), against 711 in the base.
* Power and drop. On the workload of section 4.3, 50.8 mW in all (base
  47.3 mW), of which 4.3 mW in the clock network (base 3.5 mW) and 29.1 mW in
  the macros, and a worst static drop of 9.11 mV, 1.30% (base 8.23 mV,
  1.18%). The supply current at 0.7 V is about 73 mA, and twelve tiles draw
  about 609 mW. These rest on the macros' typical views and are estimates.

The grade's macro clock leads after routing are 52.0 to 64.4 ps at SS and
25.7 to 36.7 ps at FF (base 52.1 to 66.7 and 25.0 to 37.8, pileup 51.2 to
66.6 and 27.2 to 37.1, each from the ECO step's report on the r16
layouts).

12.4 Slack at the ports
-----------------------

The worst slack of each port group in ``func``, setup at SS and hold at FF,
from sign-off's timing tables of run r16, counted as in section 6.2:

===============================================  ==========  ==========
Ports                                            Setup SS    Hold FF
                                                 (ps)        (ps)
===============================================  ==========  ==========
``jet_in_valid``, ``jet_in_data``                182.4       10.4
``jet_in_ready``                                 198.6       102.2
``pass_in``                                      164.7       15.4
``pass_out``                                     99.9        42.3
``result_ready``                                 50.5        19.7
``result_valid``, ``result_data``                147.6       54.5
``scan_in`` (``func``)                           52.4        19.1
``scan_out`` (``func``)                          154.0       77.0
register-port inputs                             5,488.4     10.7
``reg_ack``, ``reg_rdata``                       5,581.5     61.3
``rst_n`` (bound of 833 ps)                      388.4       none
===============================================  ==========  ==========

The block's worst setup slack is +48.1 ps, inside a lane's product, and its
worst hold slack +8.8 ps at FF. The port registers lie within 23.7 ps of the
mean arrival at SS (limit 41.65 ps, 5% of the period), and the clock slew at
the registers at TT is 40.4 ps (limit 60 ps). In ``shift`` the worst setup
slack is 4.69 ns at SS and the worst hold slack 8.8 ps at FF.

13. Release 1.2
===============

13.1 Pass bits
--------------

From release 1.2 a jet with ``error`` set never passes: ``d2_pass`` is 0 in
every layout, and ``c2_pass`` is 0 in the pileup revision. The jet still
arrives with its tag, d2, c2, ``empty`` and ``error``, and ``ERROR_COUNT``
counts it as before, so a trigger-decision block that already ignored
error jets sees no change.

13.2 Spare cells
----------------

Every layout carries 31 clusters of 18 spare cells (558 cells, names
``spare_rYcX_KIND_N``), tied low by their cluster's ``TIELO`` and kept from
every repair (ECF Tagger Tile Specification, section 7.7). The metal change
of release 1.2 took one AND2, ``spare_r0c1_and2_0``, in both the base
revision and the grade. The following table gives the spares left for later
fixes.

====================  =========  =======  ====
Layout                Clusters   Taken    Left
====================  =========  =======  ====
ecf_tile-eco1         31         1        557
ecf_tile_fast-eco1    31         1        557
ecf_tile-pileup       31         0        558
====================  =========  =======  ====

13.3 Masks
----------

The metal change touches the following layers of the base revision's and
the grade's spare-cell layouts, from a per-layer XOR of the GDS files (runs
r18 and r19): M2, M3, M4 and M5 and the vias V1 to V4. No base layer, M1 or layer
above M5 changes, and no cell is added, moved, resized or given another
threshold flavour. The flow places no metal fill (filler cells only), so
no fill is redone. The pileup revision is a new layout and needs a full
mask set. The abstracts, pins and outline of all five layouts are those of
release 1.0 (``make handoff-check``).

13.4 Layouts and hand-off
-------------------------

Three layouts ship in release 1.2, each in the slot of release 1.0 with its
pins and outline:

====================  ==========  ==================================  ========
Layout                Clock       Start                               DEF
====================  ==========  ==================================  ========
ecf_tile-eco1         1.06 GHz    ``ecf_tile`` (DEF 62074aaf),        114ab4e9
                                  metal change only
ecf_tile_fast-eco1    1.2 GHz     ``ecf_tile_fast`` (DEF d0221532),   32df0950
                                  metal change only
ecf_tile-pileup       1.06 GHz    new layout, full mask set           66185e6d
====================  ==========  ==================================  ========

Each hand-off folder holds the views of section 2 and a manifest with the
sha256 of every file and the commit and run that wrote them. The folders of
the two metal changes also hold ``ecf_tile_eco_report.txt`` (the spare
taken, its distance to its load, the nets changed and the slack through the
spare at SS and FF in both modes) and ``ecf_tile_changed_layers.txt`` (the
shapes of each GDS layer that differ from the start). A chip that already
holds the base revision or the grade takes the metal change as new masks of
the layers listed there. The spare sits between two registers of the ratio
unit, ahead of the d2_pass bit of the result register, so no port's timing
passes through it.

14. The pileup revision at 1.2 GHz
==================================

14.1 What it is
---------------

``ecf_tile_fast-pileup`` is the pileup revision's netlist, with release 1.2's
change and its spares, laid out at ``clk`` 0.833 ns in the base outline with
the base pins. Its function, registers and result word are the pileup
revision's of section 9 and 13.1 (``ID`` reads 0xECF00002), and its period,
port budgets and constraints are the 1.2 GHz grade's of section 12.2. ``make
REVISION=fast-pileup gds handoff`` builds it in ``build/fast_pileup/flow``,
and its hand-off views, under the names of section 2.1, lie in its
``handoff`` folder with their manifest. ``make handoff-check`` found its
abstract equal to the base's, so it drops into the same slot. The figures
below come from run r20 (run c, commit 1dd5d33, final DEF e9cebf24).

14.2 What differs for the chip
------------------------------

The outline, pins, supply pins, feed points, routing over the block, resets
and scan chains are those of sections 3, 4, 7 and 8, and the chains hold the
pileup revision's 6,617 flops as in section 8. The chip swaps the views and
times the slot at 0.833 ns with the grade's budgets. What else differs:

* Clock arrivals. From an ideal edge at the pin, by the hand-off step's
  clock reports:

  ===========  ======  ==========================  ============================
  Clock        Corner  Base grade first, mean,     Pileup grade first, mean,
                       last (ps)                   last (ps)
  ===========  ======  ==========================  ============================
  ``clk``      SS      284.7, 314.1, 334.2         275.3, 307.8, 320.9
  ``clk``      FF      152.1, 169.4, 181.4         147.4, 166.1, 174.3
  ``reg_clk``  SS      268.6, 269.8, 270.9         262.1, 262.6, 263.2
  ``reg_clk``  FF      135.3, 135.9, 136.4         130.7, 131.9, 133.2
  ===========  ======  ==========================  ============================

  The register port's registers are clocked 34 ps before the core's mean at
  FF, as in the base revision's grade.
* SLVT. Every repair of this layout may choose SLVT, so 7,676 cells (17.9%)
  are SLVT against 1,217 (3.0%) in the base revision's grade of release 1.2,
  within the specification's 32%.
* Leakage. The cells' leakage at TT and SS, by the project's leakage step,
  each corner in a session of its own (the macros excluded):

  ==============================  ===========  ===========
  Layout                          TT           SS
  ==============================  ===========  ===========
  pileup grade, before the stage  60.5 uW      413.8 uW
  pileup grade, after the stage   65.1 uW      440.4 uW
  base grade, after the stage     25.7 uW      222.6 uW
  ==============================  ===========  ===========

  The base grade's row is its release 1.2 layout. The SLVT stage is the
  last step that changes a cell's flavour, so the final layouts leak about as
  after the stage.

* Power and drop. On the workload, 51.4 mW in all, of which 4.4 mW in the
  clock network and 29.1 mW in the macros, and a worst static drop of
  10.5 mV (1.51%). These rest on the macros' typical views and are
  estimates.
* Hold. The worst hold slack at FF is +6.5 ps in both modes, at the first
  registers of scan chains 7 and 4, which take ``scan_in`` from their pins.
  830 hold cells are placed, against 858 in the base revision's grade.
* Spares. The 31 clusters of 18 spare cells of section 13.2 sit at the same
  places as in the other layouts, all free (558 left). Every register lies
  within 20.3 um of a free spare of every kind in the core and within 34.4 um
  in the pass-through columns.
* Ports. The port registers lie within 26.1 ps of the mean arrival at SS
  (limit 41.65 ps), and the clock slew at the registers at TT is 40.8 ps.

15. Release 1.4
===============

15.1 Tag enable
---------------

Release 1.4 lets the chip silence the tags of one tile, for a sector whose
towers are noisy, while the tile's stream keeps flowing. Both revisions gain
the register ``CONTROL`` at address 0x05, whose bit 0 is ``TAG_ENABLE``. Its
reset value and access are given in the ECF Tagger Tile Interface, section 5,
and its value after a reset of either domain in sections 9.2 to 9.4.

While ``TAG_ENABLE`` is 0, every result leaves with ``d2_pass`` 0, and with
``c2_pass`` 0 in the pileup revision. The tag, d2, c2, ``empty`` and
``error``, the result's timing, the counters, the stream and the
pass-through bus are the same as with ``TAG_ENABLE`` at 1, so the decision
block sees only that no tag passes.

15.2 Identification
-------------------

``ID`` keeps its values in both revisions. Software tells a release 1.4 part
from an earlier one by the read of ``CONTROL`` that the ECF Tagger Tile
Interface gives in section 5.

15.3 Results in flight
----------------------

A write takes effect for every result whose word the ratio unit registers
after the core performs the write. Results already registered, in the ratio
unit's output register or waiting in the result queue, keep the setting they
were registered with, so the first results transferred after the write's
``reg_ack`` can still carry a setting from before it. How many can, and the
conditions on ``result_ready`` and the clocks under which none does, are
given in the ECF Tagger Tile Interface, section 10.

15.4 Masks
----------

Release 1.4's change is made in metal only on each of the four layouts that
ship in release 1.3, by a stage that keeps every existing wire and routes
only the new branches, on M2 to M4. The per-layer XOR of each new GDS
against its start (run r22) changes M2, M3 and M4 and the vias V1, V2 and
V3 in all four layouts, six masks against release 1.2's eight. No base
layer, M1 or layer from V4 and M5 up changes, each new configuration holds
M5 to M9 and V4 to V8 in its ``[frozen]`` table, and no cell is added,
moved, resized or given another threshold flavour. A chip that holds a
release 1.3 layout takes the change as new masks of these six layers.

15.5 Layouts and hand-off
-------------------------

Four layouts ship in release 1.4, each in the slot of release 1.0 with its
pins and outline:

===========================  ==========  ======================================
Layout                       Clock       Start (release 1.3 DEF)
===========================  ==========  ======================================
ecf_tile-eco2                1.06 GHz    ``ecf_tile-eco1`` (114ab4e9)
ecf_tile_fast-eco2           1.2 GHz     ``ecf_tile_fast-eco1`` (32df0950)
ecf_tile-pileup-eco2         1.06 GHz    ``ecf_tile-pileup`` (66185e6d)
ecf_tile_fast-pileup-eco2    1.2 GHz     ``ecf_tile_fast-pileup`` (e9cebf24)
===========================  ==========  ======================================

Each hand-off folder holds the views of section 2, a manifest,
``ecf_tile_eco_report.txt`` and ``ecf_tile_changed_layers.txt``. The ECO
report lists every spare taken with its place, the distance to its farthest
load and its loads, the clock leaf of the new register and the chain that
it joins, every connection made and cut by net, the new routing by net, the
slack through every spare at SS and FF in both modes, and the layers
changed. The new register sits beside the register bank and ahead of a lane
register in a scan chain. No port's timing passes through the new logic, so
the slack at the ports is that of the start layouts.

16. Release 2.0
===============

16.1 What it is
---------------

Release 2.0 is a new mask set of all four shipping layouts,
``ecf_tile-v2``, ``ecf_tile_fast-v2``, ``ecf_tile-pileup-v2`` and
``ecf_tile_fast-pileup-v2``, each in the slot of release 1.0 with its pins,
pin order and outline. Its function is release 1.4's: the ports,
registers, resets, results and timing at the pins of sections 3 to 7 and
15 stand as they are, and the bench of release 1.4 passes on both
revisions. The one difference is at the edge where a domain enters reset.
Release 2.0 transfers no beat and no result at the first ``clk`` edge after
the core enters reset, and ``reg_rdata`` reads 0 from the ``reg_clk`` edge
at which a register-side reset withholds ``reg_ack`` (ECF Tagger Tile
Interface, sections 6 and 9.1). Release 1.4's layouts and every earlier
one still transfer a header and a waiting result at that ``clk`` edge, and
show a withheld read's data on ``reg_rdata`` for one cycle. Release 1.2's
and 1.4's changes are made in the RTL, not on spares. The new layouts replace release 1.4's four, which remain
buildable from commit 6e832d5.

16.2 Power per tile
-------------------

Twenty-four clock gates stop the clocks of registers that hold their data
in most cycles (ECF Tagger Tile Specification, section 14). On the
workload at TT the cells of each tile draw the figures below, beside
release 1.4's, and the macros draw their fixed 29.0 mW in both releases.
The figures come from sign-off's power report of each layout's whole run
with ``--record`` (run r25), and are estimates, since the macros have only
typical views and glitch power is left out.

===========================  =============  ==============  ==========================
Layout                       Cells, 2.0     Cells, 1.4      Leakage at TT / SS, 2.0
===========================  =============  ==============  ==========================
ecf_tile-v2                  16.06 mW       18.45 mW        7.1 / 84.3 uW
ecf_tile_fast-v2             19.32 mW       21.39 mW        17.7 / 183.9 uW
ecf_tile-pileup-v2           16.62 mW       19.37 mW        7.7 / 91.9 uW
ecf_tile_fast-pileup-v2      19.10 mW       22.42 mW        31.5 / 251.2 uW
===========================  =============  ==============  ==========================

The saving depends on the traffic: a gate opens for a cycle on each load of
its group, so the store's queue, the sequencer's context and the pair
file's entries draw more at a higher jet rate, and a tile that sees no
jets draws less than these figures. Each hand-off folder holds
``ecf_tile_power.txt``, the cells' power by unit and class on the workload
at TT, the macros' figure and the leakage at TT and SS.

16.3 Clock reports and scan
---------------------------

The gates are nodes of the tile's clock tree, so the arrivals in the clock
reports of section 2.1 change. At SS the mean arrival at the registers is
300.2 ps in ``ecf_tile-v2`` (release 1.4: 289.4 ps), 297.5 ps in the grade
(273.9 ps), 296.3 ps in the pileup revision (295.4 ps) and 272.0 ps in the
pileup grade (308.2 ps), from the hand-off clock reports. The port budgets
count from that mean as before, and the port registers lie within 36.9 ps
of it at SS. A chip that balanced its tree to release 1.4's reports must
take the new ones.

Every gate takes ``scan_en`` as its test enable, so every register is
clocked in shift as in section 8, and the chains keep their lengths (774
and 773 flops in the base revision, 828 and 827 in the pileup revision).
Gated and ungated leaves meet inside the chains, which shift through the
gates held open, and the shift mode's hold at FF passes on all four
layouts.

16.4 Spares
-----------

The spare plan of the specification's section 7.7 is placed afresh, so all
558 spares are free again, the kinds that release 1.4 took near the
register bank included. The register bank's gate opens on every write of
the core, whatever the address. Two spare flops beside the bank are
clocked from a kept leaf of the ungated ``clk`` tree, so that a register
added there by a later metal change is clocked on its own write. The spare
survey of each layout names that leaf and traces it to the ``clk`` port
through buffers only.
