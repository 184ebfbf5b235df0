=============================
ECF Tagger Tile Specification
=============================

1. Design
=========

The ECF tagger tile computes the energy-correlation ratio D2 of every jet
that the clustering tile sends it. It compares D2 with a threshold chosen by
the jet's pT bin and sends one 32-bit result per jet to the trigger-decision
block. The chip carries twelve tiles, one per azimuthal sector. The tile is
one flat ASAP7 block, ``ecf_tile``, timed at 1.06 GHz (0.943 ns) at the SS
corner (0.63 V, 100 C) with 5% OCV, and for hold also at FF.

Every jet spends the same number of cycles in the pair unit and the lanes,
whatever its constituent count. With six lanes the lanes take a new jet every
94 cycles with no idle cycle between jets. This deadtime-free pipeline of
fixed latency, and the conversion of energies by table (here a log2 table),
follow the level-1 trigger described in "The Liquid Argon Jet Trigger of the
H1 Experiment at HERA", sections II and IV.

Two revisions ship in one outline with identical pins. The base revision is
built from ``rtl/``. The pileup revision is a patch in ``eco/`` that is applied
to a copy of the frozen RTL, then placed and routed again inside the frozen
outline and pins (section 10).

The ports, the stream and result words, the registers and the behaviour under
reset are specified in the ECF Tagger Tile Interface. This document covers the
arithmetic, the pipeline, the memories, clocking and the physical design.

The names below are fixed, because the locked limits use them.

=============================  ==============================================
Item                           Name
=============================  ==============================================
top module, sign-off level     ``ecf_tile``
sign-off configuration         ``signoff/ecf_tile.toml`` (base),
                               ``signoff/ecf_tile_pileup.toml`` (pileup),
                               both including ``signoff/ecf_tile.limits.toml``
core clock, reset              ``clk`` (0.943 ns), ``rst_n`` (active low)
register-port clock, reset     ``reg_clk`` (10 ns, asynchronous to ``clk``),
                               ``reg_rst_n`` (active low)
modes                          ``func`` (functional), ``shift`` (scan shift,
                               both clocks at 10 ns)
sizing parameter               ``LANES`` in ``ecf_pkg``, 6 (4 to 6 allowed)
=============================  ==============================================

``LANES`` is 6, the count that came nearest 46,000 cells in the first
synthesis (section 2.1). The block has one level, so its flat timing is its
own timing and the IR limit of 3% is not shared with an inner level.


2. Data flow
============

2.1 Units
---------

Each unit below is one module. The SRAMs, clock gates and synchronizers stand
behind the wrappers ``ecf_pair_table``, ``ecf_bank_ram``, ``ecf_clock_gate``,
``ecf_sync`` and ``ecf_reset_sync``.

==================  =====================  ==============================================
Unit                Module                 Function
==================  =====================  ==============================================
input               ``ecf_input``          edge register, beat parsing, pT sum, store
                                           write, bypass write of the pair unit's
                                           register file, error flags
constituent store   ``ecf_store``          four ``fakeram7_64x28`` banks as a 16-jet
                                           queue, header queue, loader
pair unit           ``ecf_pair_unit``      constituent register file, two
                                           ``ecf_pair_engine``, E2 accumulate, table
                                           write bus
lane, each of six   ``ecf_lane``           three pair tables, triple counter, three
                                           reads, E3 product and 40-bit accumulate
ratio unit          ``ecf_ratio``          sum of lane partials, three ``ecf_log2``,
                                           D2, pT bin, threshold compare, result word
result              ``ecf_result``         four-entry result queue, output register
sequencer           ``ecf_sequencer``      jet start, buffer select, lane starts,
                                           clock-gate enables, result credits,
                                           per-jet context queue
registers           ``ecf_regs``,          register bank in the core domain,
                    ``ecf_reg_port``       handshake from ``reg_clk``
pass-through        ``ecf_pass_bus``       two stages of 320 registers
==================  =====================  ==============================================

The first synthesis gave 34,640 cells (4,819 um2) with six lanes and 31,446
cells (4,378 um2) with five, every unit below its earlier estimate. The split
by unit stands in the run record of the first synthesis. Scan replacement,
taps, the clock tree and repair come on top, to about 40,000 cells placed.

2.2 Input and store
-------------------

The input register takes one beat per cycle. ``ecf_input`` parses the beats,
sums pT, writes constituents to the store and raises the error flags. The
store holds 16 jets in four banks. Constituent c of queue slot s is kept in
bank c mod 4 at address 4s + c/4 (integer division). A write from the input
always wins a bank, and the loader retries a read that lost in the next cycle,
so the input never waits for the loader.

The loader moves a whole jet from the store into the pair unit's 16-entry
register file, one constituent per cycle. A jet of 16 constituents takes up to
19 cycles from the start of the load until it is ready to enter the pair unit,
and each read that loses its bank to the input adds a cycle. The register file
is free again 60 cycles after the jet ahead entered the pair unit, and the next
jet is due 94 cycles after that entry, so the 94-cycle interval hides the load.

A jet that finds the store empty and the register file free when its header
arrives takes the bypass instead. The input writes each
of its constituents into the register file in the same cycle as into the
store, which takes the loader out of the path of that jet (section 4.1).

2.3 Pair unit
-------------

Engine e (0 or 1) of the pair unit computes the pairs whose index p
(section 3.1) is even (e = 0) or odd (e = 1), one pair per cycle. Each table
word therefore holds two pairs, and 60 words are written per jet, one each
cycle, to the same address of all 18 tables (3 x ``LANES``). The pair unit
accumulates E2 as the pairs pass. Pairs and triples that involve an absent
constituent keep their slot and are zeroed through the accumulate enable, so
every jet takes the same number of cycles.

2.4 Lanes
---------

Lane l handles a slice of S = ceil(560 / ``LANES``) consecutive triples of the
560 in lexicographic order, one per cycle, from the buffer that the sequencer
names. With six lanes S is 94, so lanes 0 to 4 take 94 triples each and lane 5
takes the last 90. Every lane spends S cycles on a jet, and the last lane masks
its four spare cycles (no read and no accumulate), so all lanes finish
together. The interval is therefore 94 cycles and not 560 / 6 = 93.3, because
a slice is a whole number of cycles.

A lane reads pairs (i, j), (i, k) and (j, k) from its three private table
copies in one cycle, which gives it all six factors of the triple's term. The
read with half-word select and the 40-bit E3 accumulate with clear each stay
one cycle. A lane hands its partial E3 to the ratio unit 9 cycles after its
last read.

2.5 Jet sequence
----------------

Jets follow each other through the lanes without a gap. The sequencer commits
the next jet in the cycle of the current jet's last read, provided that the
pair unit has by then written all 60 words of the next jet into the other
buffer. The triple counters then wrap to the slice start with the buffer bit
toggled, the lane clock gates stay open, and each lane hands over its final E3
in the cycle that clears its accumulator for the next jet.

The pair unit starts writing a buffer only after the lanes have made their
last read of the jet that was last in it. A table word is therefore never
written and read in the same buffer at the same time. The constituent count
and the pT scale travel with the table buffer to the lanes. The per-jet
context (E2, pT sum, tag and error flag) travels beside the lanes in a
four-entry queue to the ratio unit, which adds the lane partials and writes
the result queue.

A jet enters the pair unit only when the result queue has room for it and for
every jet ahead of it. A stalled ``result_ready`` thus fills the result queue,
then the store, and then lowers ``jet_in_ready``, and no jet is dropped.


3. Arithmetic
=============

The arithmetic below is exact, and the reference model (``model/ecf_model.py``)
and the RTL agree with it bit for bit. The header, constituent and result words
are given in the ECF Tagger Tile Interface, sections 3 and 4. Here n is the
number of constituents actually received for a jet (at most 16). The values of
absent constituents are never used, because their pairs and triples are
disabled.

3.1 Pairs
---------

Each pair of constituents 0 <= i < j < n gives the quantities below. With
beta = 2 the distance needs no square root.

=========  ===============================================  ==============
Quantity   Definition                                       Range
=========  ===============================================  ==============
deta       eta_i - eta_j, signed                            -255 to 255
dphi       (phi_i - phi_j) mod 256, read as signed 8 bits   -128 to 127
r          deta^2 + dphi^2                                  0 to 81,409
w_ij       min(r, 4095), saturating, in counts squared      12 bits
p          j(j - 1)/2 + i                                   0 to 119
word       p >> 1                                           0 to 59
half       p & 1                                            0 or 1
=========  ===============================================  ==============

A pair entry is 32 bits wide and holds the fields below. Half 0 of a table word
is bits 31:0 and half 1 is bits 63:32. The table address is {buffer, word}, one
buffer bit above six word bits.

=======  ==========  =============================
Bits     Field       Content
=======  ==========  =============================
31:20    w_ij        distance, 12 bits
19:10    pt_i        pT of constituent i, 10 bits
9:0      pt_j        pT of constituent j, 10 bits
=======  ==========  =============================

3.2 E2 and pT sum
-----------------

E2 is the sum of pt_i x pt_j x w_ij over the enabled pairs. It is exact in 40
bits and always below 2^39. The accumulate enable of pair (i, j) is j < n. The
pT sum PT is the sum of pt_c over c < n, in 14 bits.

3.3 E3
------

The triples 0 <= i < j < k < 16 are numbered t = 0 to 559 in lexicographic
order, and the term of a triple is enabled when k < n. Its 12-bit operands are
the three distances. Its 8-bit operands are the pT values scaled to the jet.
The scale r is taken from PT, and each operand is rounded half up and capped at
255.

    r = max(0, bitlen(PT) - 8), from 0 to 6

    a_c = min(255, (pt_c + ((1 << r) >> 1)) >> r)

Intermediate products are brought back to 12 bits by N12, which keeps the 12
leading bits and truncates the rest.

    N12(x) = (x, 0) when x < 4096, otherwise (x >> s, s) with
    s = bitlen(x) - 12

The term is formed from the values below, in the order listed.

==========  ==================  ============  =====================
Value       Formula             Operands      Width
==========  ==================  ============  =====================
A           w_ij x w_ik         12 x 12 bits  24 bits
B           a_i x a_j           8 x 8 bits    16 bits
(mA, eA)    N12(A)                            12 bits, eA 0 to 12
D           B x a_k             16 x 8 bits   24 bits
C           mA x w_jk           12 x 12 bits  24 bits
(mD, eD)    N12(D)                            12 bits, eD 0 to 12
(mC, eC)    N12(C)                            12 bits, eC 0 to 12
T           mC x mD             12 x 12 bits  24 bits
e           eA + eC + eD                      0 to 36
term        (T << e) >> 18
==========  ==================  ============  =====================

E3 is the sum of the enabled terms and stays below 2^40, so the 40-bit
accumulators cannot overflow and need no saturation. The operands add up to
less than 264, so the sum of a_i x a_j x a_k over all triples is below
264^3 / 6, which is less than 2^21.6. Each w is below 2^12, and the term drops
18 bits, so E3 is below 2^(21.6 + 36 - 18). Lane l sums the triples t with
l x S <= t < min(560, (l + 1) x S), and the ratio unit adds the lane partials.

The scale r keeps soft jets out of EMPTY. With a fixed operand a_c = pt_c >> 2
and a term shift of 30, about a third of realistic jets with three or more
constituents gave E3 = 0.

3.4 log2 table
--------------

``ecf_log2`` converts a value x > 0 of up to 40 bits to L(x) in units of 1/256
of log2. Here nb = bitlen(x) - 1 and m is the 7 bits below the leading one,
zero-filled when nb < 7.

    m = ((x << 7) >> nb) & 127

    L(x) = 256 x nb + FRAC[m]

    FRAC[m] = round_half_up(256 x log2(1 + m/128)), m = 0 to 127

FRAC runs from 0 to 255, and L fits 14 bits (at most 10,239). L(0) is 0 and is
never used, because EMPTY covers it.

3.5 D2 and the decision
-----------------------

D2 is formed in the log domain in units of 1/256 of log2. The offset counts 18
from the term's scale and 3r from the operands' scale. The ratio unit derives r
from L(PT), whose top bits are bitlen(PT) - 1.

    Ld = L(E3) + (18 + 3r) x 256 + 3 x L(PT) - 3 x L(E2)

Ld is signed and fits 17 bits. The result field is
d2 = clamp(Ld >>> 3, -512, 511), an arithmetic shift that rounds toward minus
infinity, giving a 10-bit signed value in units of 1/32 of log2.

A jet is EMPTY when E2 or E3 is 0. An empty jet has d2 = 0 and d2_pass = 0.
The pT bin counts the bin edges that PT reaches.

    bin = (PT >= BIN_EDGE0) + (PT >= BIN_EDGE1) + (PT >= BIN_EDGE2)

Because the edges are counted, edges written out of order still give a bin
from 0 to 3. The jet passes (d2_pass = 1) when it is not EMPTY and d2 is below
D2_THR[bin] in a signed compare. The ratio unit reads all three bin edges and
all four thresholds in one and the same cycle for a jet. From release 1.2 a
jet with ERROR set never passes: d2_pass is 0, and so is c2_pass in the
pileup revision, while d2, c2 and every other field, register and count
(ERROR_COUNT included) are as before. In releases 1.0 and 1.1 such a jet
got its d2_pass like any other, and the base revision's frozen RTL keeps
that rule; release 1.2 makes the change in metal only (eco/eco1).
From release 1.4 both pass bits are also 0 while ``TAG_ENABLE`` is 0
(section 13).

3.6 Pileup revision
-------------------

The pileup revision (section 10) corrects each constituent pT for pileup,
limits the pairs and triples to a programmable dR^2 cut and adds the ratio C2.
Everything else in sections 3.1 to 3.5 stays as it is. With its new registers
at their reset values, the pileup revision gives the base revision's result
word in every field except c2 and c2_pass.

``ecf_input`` subtracts a correction from the pT of every constituent beat. The
correction is rho, taken from the header of the jet in which the constituent
is counted, times the area of the constituent's eta band. The band is
eta[7:4], the top four bits of the eta field read as unsigned, so bands 0 to 7
cover eta 0 to 127 and bands 8 to 15 cover eta -128 to -1. The quantities are
listed below.

===========  ================================================  ==============
Quantity     Definition                                        Range
===========  ================================================  ==============
band         eta[7:4], unsigned                                0 to 15
rho          header bits 23:16, unsigned                       0 to 255
area         ``AREA0`` to ``AREA15``, chosen by the band       0 to 255
correction   (rho x area) >> 6                                 0 to 1,016
pt'          pt - correction when pt > correction, else 0      0 to 1,023
===========  ================================================  ==============

The product is 8 x 8 bits and the shift truncates. pt' replaces pt everywhere
after the input: in the pair entries (fields pt_i and pt_j), in E2, in the pT
sum PT, in the scale r and in the operands a_c, and through PT in the pT bin.
The rules for malformed sequences are unchanged. A jet whose constituents all
clip to 0 has PT = 0 and E2 = 0, and a jet with fewer than three non-zero pt'
has E3 = 0, so both are EMPTY. With every area at its reset value of 0,
pt' = pt.

``DR2_CUT`` is captured when a jet enters the pair unit and travels with the
jet's table buffer to the lanes, beside n and r, so E2 and every lane partial
of one jet use one cut. The accumulate enables become those below, with w the
saturated 12-bit distance of section 3.1.

=====================  ===================================================
Accumulate             Enabled when
=====================  ===================================================
pair (i, j) in E2      j < n and w_ij <= cut
triple (i, j, k)       k < n and w_ij <= cut and w_ik <= cut and
in E3                  w_jk <= cut
=====================  ===================================================

The cut is ``DR2_CUT[11:0]``, from 0 to 4095. Every w is at most 4095, so the
reset value 4095 enables every pair and triple, as in the base. The pair unit
still writes an entry for every pair in the format of section 3.1, and every
pair and triple keeps its slot, so the interval stays 94 cycles.

C2 = E3 x PT / E2^2 is formed in the ratio unit in the log domain, with the
same L(), r, EMPTY and bin as D2 (section 3.5).

    Lc = L(E3) + (18 + 3r) x 256 + L(PT) - 2 x L(E2)

Lc is signed and fits 16 bits, as it lies between -15,358 and 23,038. The
result field is c2 = clamp(Lc >>> 3, -512, 511), an arithmetic shift that
rounds toward minus infinity, giving a 10-bit signed value in units of 1/32 of
log2. An EMPTY jet has c2 = 0 and c2_pass = 0. Otherwise the jet passes
(c2_pass = 1) when c2 is below C2_THR[bin] in a signed compare, unless the
rules of section 3.5 on ERROR and ``TAG_ENABLE`` clear it. The ratio unit
reads the three bin edges, the four D2 thresholds and the four C2 thresholds in
one and the same cycle for a jet. A jet with ERROR set gets its c2 like any
other.

Unlike D2, C2 keeps the unit of one distance (counts squared). Realistic jets
spread over more than one count, so their c2 is mostly positive, and the C2
thresholds are set in the same units.


4. Latency and interval
=======================

Latency is counted from the ``clk`` edge that transfers a jet's last beat (its
last constituent, its header for a count of 0, or the header that closes it
early) to the edge that transfers its result, with ``result_ready`` high. The interval is the mean number of
cycles between the results of sustained 16-constituent jets.

4.1 Cycle budget
----------------

The path of a jet that finds the tile idle is given below, step by step as the
RTL takes it, for the three allowed lane counts. Only the slice depends on the
count, and six lanes is the count chosen. The last beat is registered at the
input, written into the pair unit's register file in the next cycle, and the
sequencer starts the pair unit from a register two cycles later. The pair unit
writes its last table word 63 cycles after it starts, and the lanes start in
the next cycle. RTL simulation gives 177 cycles at six lanes for jets of 0, 3
and 16 constituents alike.

============================================  =======  =======  ================
Step                                          4 lanes  5 lanes  6 lanes (chosen)
============================================  =======  =======  ================
last beat to the pair unit's start                  4        4                 4
pair unit, start to the last table word            63       63                63
lanes start after the last word                     1        1                 1
slice, start to the last read (S)                 140      112                94
last read to the E3 hand-over                       9        9                 9
ratio unit                                          5        5                 5
output register                                     1        1                 1
total                                             223      195               177
============================================  =======  =======  ================

4.2 Bounds
----------

The specification's bounds at five lanes are 204 cycles for a jet that finds
the tile idle and 220 cycles for a jet whose header comes at least 112 cycles
after the previous header. The bounds at the other counts follow from them.
The idle bound moves with the slice, so six lanes save the 18 cycles by which
their slice is shorter. A jet that follows at a spacing of one slice or more
waits at most 16 cycles for the lanes when every earlier jet since the tile was
last empty was complete within 16 cycles of its header and came at least one
slice after the one before it, because the previous jet's last constituent then
came at most 16 cycles after that jet's header and the previous jet was not
itself queued. Jets that come
closer are queued, and no bound applies to them. The budget of section 4.1
stays 9 cycles under the idle bound at every count.

=======================================  ============  ============  =================
Item                                     4 lanes       5 lanes       6 lanes (chosen)
=======================================  ============  ============  =================
triples per lane (S)                     140           112           94 (last lane 90)
interval (cycles)                        140           112           94
idle bound (cycles)                      232           204           186
bound at header spacing of S or more     248           220           202
pair tables, all macros                  12, 16        15, 19        18, 22
synthesized cells                        not run       31,446        34,640
table rows                               1             1             2
=======================================  ============  ============  =================

Four lanes cannot meet 220 cycles even for an idle jet, and their interval of
140 misses the goal of 112. Six lanes come nearest 46,000 cells and meet both
goals with room. Their 18 tables and nine channels would make a row of about
182 um against a core about 155 um wide, so they stand in two rows with the
pair unit between them (section 7). The specification's limits hold the
six-lane goals of 94 and 202 cycles.


5. Memories
===========

There are 22 macros, 18 pair tables (three for each lane) and four store
banks. They are listed below.

===========  ========================  ===========  ============  =====  ===============================
Instance     Macro                     Ports        Size (um)     Count  Clocks
===========  ========================  ===========  ============  =====  ===============================
pair table   ``fakeregfile_128x64``    1R1W         8.36 x 33.60  18     ``wclk`` on the pair unit's
                                                                         gated clock, ``rclk`` on the
                                                                         lane's
store bank   ``fakeram7_64x28``        single port  14.63 x 6.00  4      ``clk``
===========  ========================  ===========  ============  =====  ===============================

A pair table uses 120 of its 128 words, two buffers of 60. A store bank holds
four constituents of each of the 16 queue slots.

Both macros have only a typical timing view, so sign-off derates them by 10%.
Read data then appear 240 ps after the clock edge (218 ps typical), and every
input needs 55 ps of setup and of hold (50 ps typical). Every figure in this
document that rests on these views is an estimate. That covers the macro paths
of section 9, the power and the IR drop.

All signal pins of both macros lie on one edge, on M4. On the table placed R0,
the read data take the lowest 9.1 um of the pin edge and the write data the
next 9.1 um, with addresses, the write mask, enables and clocks above them.
Writes therefore arrive from the north and reads leave to the south. A table
flipped about x turns this round (section 7.3). The table's write mask is tied
high. The kit ships no matching simulation model for either macro, so the
project writes both in ``rtl/macros/`` with the module names and ports of the
platform LEF.


6. Clocks, resets and test
==========================

6.1 Clocks
----------

``clk`` and ``reg_clk`` are asynchronous in ``func``, and both run at 10 ns in
``shift``. The pair unit, each lane and the ratio unit have a clock gate
(``ecf_clock_gate``, an ``ICGx1_ASAP7_75t_R``) that the sequencer opens one
cycle before the unit works. The gate's enable is the unit's enable or the
domain's synchronized reset, and its test enable is ``scan_en``, so every
register is clocked in ``shift``. The tables take their write clock from the
pair unit's gated clock and their read clock from their lane's. The store,
input, sequencer, result queue and register bank run on the ungated ``clk``.

A lane's enable is its start or its busy flag, which holds while the lane
reads or a triple is in its pipeline and falls in the cycle after the E3
hand-over. The lane clock therefore gives its first edge at the end of the
start cycle and its last edge at the end of the hand-over cycle, 10 cycles
after the last-read cycle, and no edge from then until the next start. The
tables are read only in the slice's cycles that hold a triple, from the cycle
after the start to the last read (94 reads a jet, 90 in lane 5). No table is
read in the start cycle, in lane 5's four spare cycles, in the 10 cycles after
the last read or while the lane is idle. A lane started in the cycle of its
last read or during those 10 cycles keeps its clock running. A checker bound
to every pair table holds the lanes to these rules at the macro pins in the
workload and random runs. The bench may not reach inside the design, so the
checker runs in an extra bench of the sign-off configuration, which repeats
those runs. It takes the lane from the table's instance name, so a gate-level
netlist whose names give no lane runs without the check, and the run says so.

The register port crosses between the domains by a four-phase handshake. Only
single control bits pass through ``ecf_sync``, four levels in all: the
request, the acknowledge, the core's reset state and its echo back to the
core. Address, write flag and write data are held while the request level is
high, and the read data while the acknowledge level is high, so they cross as
qualified data. The ECF Tagger Tile Interface, sections 6 and 9, gives the
handshake and its reset rules.

6.2 Macro clocking
------------------

Every macro clock pin is clocked about 60 ps ahead of the registers that drive
the macro. The early clock covers the macros' derated hold of 55 ps without a
buffer on every input. Read paths gain the 60 ps and paths into a macro lose it
(section 9.2). The tree builder puts macro clock pins on a tree of their own,
so they are taken off their nets before the tree is built and joined to the
register tree afterwards, at the depth that gives about 60 ps. Hold buffers at
FF should stay under 2,000.

Macro clock pins within 25 um of each other on one clock share a tap buffer.
Each tap is fed from the latest net of its gate's tree that is not late, and
takes the tap size and up to four delay buffers that bring its lead nearest
60 ps. Every pin's lead must lie within 10 ps of 60 ps at SS once the tree is
built. Less lead calls for hold buffers on the macros' inputs, and more takes
setup time from the paths into the macros. Routing then moves each lead by a
few ps, and hold repair covers a lead that ends under the macros' hold.

The pair unit's gate clocks all 18 tables' write pins, which form three
clusters about 50 um apart, one at each lane position, and its 1,058
registers. Placed at their common centroid and clocked where the tree builder
put it, the gate reached the outer clusters only through long feeds that
arrived 5 to 9 ps after its registers. The gate is therefore clocked from the
earliest net of the ungated tree beside it, and a chain of delay buffers
between the gate and its register tree holds the registers at their arrival
from the tree builder. The gate's output then leads its registers by the
chain's delay and reaches every cluster in time.

6.3 Resets
----------

Each domain has its own two-register reset synchronizer (``ecf_reset_sync``).
No ASAP7 scan register has an asynchronous reset, so every register uses a
synchronous reset, named ``rst`` in the core units and ``reg_rst`` in the
register port. Every clock gate is held open while its domain's synchronized
reset is asserted, so gated registers see their reset. The pass-through
registers, the register port's held request and core read-data register, and
data registers that a valid bit qualifies have no reset.
What each reset does at the ports is specified in the ECF Tagger Tile
Interface, section 9.

6.4 Scan
--------

Every register is a scan register (``SDFHx1``) on one of eight chains of equal
length, stitched by placement after the first global placement. ``SDFHx1`` has
only an inverting output, so the data invert from cell to cell along a chain,
and the shift simulation allows for that. A chain that changes clock domain
takes its ``reg_clk`` registers first and passes a lockup latch (``DLLx1``)
to its ``clk`` registers, so that every chain ends on a ``clk`` register, the
clock that ``scan_out`` is timed against. The pass-through registers and the
reset synchronizers are in the chains, and no chain ends on a synchronizer's
first stage. In the RTL ``scan_in`` is unread and ``scan_out`` is tied low. Shift runs
at 100 MHz on both clocks with ``scan_en`` high.


7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle of about 1.6 to 1 with its long side east-west.
Utilization is the standard-cell area of the synthesized base netlist divided
by the core area less the macros' area. The outline is set at RTL freeze so
that this comes to 50%, and it then holds for both revisions. The
specification's limits bound the die at 15,598 um2, the 156.978 x 99.36 um
die of the frozen outline, and the sign-off configurations also hold its width
and height. The derivation below starts from the first synthesis with six
lanes.

==============================================  ==============
Quantity                                        Value
==============================================  ==============
standard-cell area (um2)                        4,819
free area at 50% (um2)                          9,638
macro area, 18 tables and 4 banks (um2)         5,407
core area (um2)                                 15,045
core width x height at 1.6 to 1 (um)            155 x 97
==============================================  ==============

The floorplan script rounds the core height to a whole number of 2.16 um
macro steps and the width to the site, so the final figures stand in the run
records. The pileup revision adds about 385 um2 of cells, which sit at about
54% in the same outline.

7.2 Regions
-----------

The core is divided into three bands and two table rows, with a strip for the
pass-through at each side edge.

::

                                north: jet_in pins
           +---+----------------------------------------------+---+
           |   | north band: input, store banks, loader       |   |
           |   +----------------------------------------------+   |
           | s | upper row: lanes 0, 1, 2 (R180, MX, R180)    | s |
           | t |   T0 | channel | T1 T2 | gap, in each lane   | t |
    west:  | a +----------------------------------------------+ a |  east:
    pass   | g | middle band: pair unit                       | g |  pass
    in     | e +----------------------------------------------+ e |  out
           |   | lower row: lanes 3, 4, 5 (MY, R0, MY)        |   |
           | 1 |   T0 | channel | T1 T2 | gap, in each lane   | 2 |
           |   +----------------------------------------------+   |
           |   | south band: sequencer, ratio unit, result    |   |
           |   | queue, registers                             |   |
           +---+----------------------------------------------+---+
              south: result, register port, scan, clock and reset pins

The bands share the core's height less the two table rows, 30.0 um. Each
band's height follows from the area of the units that it holds: the pair
unit in the middle band, the input and the store beside the banks in the
north band, and the sequencer, ratio unit, result queue, registers and reset
logic in the south band. A cell of the top level counts in the band of most
of its neighbours, as in placement. Flops count at the size of their scan
twins. The areas count 5% more in the bands and 1% more in the lanes, which is
what repair during global placement added in the first such run. A lane's
logic fills its gap first and spills into the band that its reads leave to.
The heights are those at which every band fills its rows to one common fill.
The floorplan script solves for that fill, places the macros, measures the
rows that the keep-outs and the banks leave, and corrects its estimate of them
twice.

The revisions' units and the bands that follow are given below. Areas are in
um2, and rows are the standard-cell rows inside each band.

=====================================  ==============  ==============
Quantity                               Base            Pileup
=====================================  ==============  ==============
north band units (um2)                 439             486
middle band units (um2)                974             988
south band units (um2)                 752             930
one lane (um2)                         about 498       about 518
common fill                            71.7%           77.2%
north band height, rows (um, um2)      9.94, 824       9.65, 764
middle band height, rows (um, um2)     10.78, 1,329    10.49, 1,289
south band height, rows (um, um2)      9.29, 1,252     9.86, 1,333
=====================================  ==============  ==============

Global placement holds each unit to a region. The stage columns are fences.
A lane's region is its gap and a slice of its band along the whole lane, and
the slices of one table row and their band fill their rows alike. Each slice
ends on a row boundary, so that no row is split between regions, and the
bands start at the lanes' west edge, so that the strip beside the west stage
column keeps rows for cells of no region. The regions are taken off after
global placement. Every region keeps about 25% of its rows for the clock
tree and repair where the outline allows it. The pileup revision's fill of
77% leaves it 20 to 23%, since its cells grow by 6.5% in the frozen outline.
The regions' use after global placement stands in the run records.

7.3 Table rows
--------------

The eighteen tables stand in two rows of nine, grouped by lane from west to
east. Lane l owns tables 3l to 3l + 2, its copies 0 to 2. In each lane copies
0 and 1 face each other across a channel of 3.5 um, and copy 2 stands back to
back with copy 1 and faces a gap of about 20.7 um that holds the lane's own
logic. A lane thus takes 3 x 8.36 + 3.5 + 20.7, about 49.3 um, and the three
lanes of a row fill the core width less two side strips of about 3.5 um.

Each table stands so that an M5 track runs 12 nm outside its pin edge, and
the lanes start a whole number of 144 nm steps apart, so that the M3 and M5
tracks lie alike beside every table's pin edge. Where the third lane's M3
tracks ran 3 nm inside the pin edge, the router's vias there reached the
tables' M4 supply bars in both revisions.

The orientations follow the data flow. The write pins of a table lie above its
read pins when it is placed R0 (section 5), so the lower row is placed as it
is and the upper row is flipped about x. The pair unit in the middle band then
reaches the write pins of every table, and each row's read data leave to its
outer band. The orientations are given below.

=====  =============  ==================  ==================  ==============
Row    Lanes          Copies 0, 1, 2      Writes from         Reads to
=====  =============  ==================  ==================  ==============
upper  0, 1, 2        R180, MX, R180      middle band, south  north band
lower  3, 4, 5        MY, R0, MY          middle band, north  south band
=====  =============  ==================  ==================  ==============

A channel carries the write bus (72 bits) in from the middle band, the read
data of its two tables (2 x 64 bits) out to the outer band, and their read
addresses, enables and clocks, about 220 vertical wires. That is about the
number of M3, M5 and M7 tracks in 3.5 um. The read data therefore also leave
over the tables on M5 and M7, since the tables block nothing above M4. Less
the keep-outs, a channel leaves 1.34 um, too narrow for a row piece, so its
rows are cut and it carries wires only. Channels are checked by global route
before detailed routing is started.

The four store banks stand in a line flush with the north edge of the core,
centred under the stream pins. They form two pairs, placed MY and R0, whose
pin edges face each other across a gap of 6.48 um that holds that pair's part
of the store logic. The pairs stand 12.96 um apart.

7.4 Pass-through
----------------

Stage 1 of the pass-through bus is a column along the whole west edge and
stage 2 a column along the whole east edge, beside the ends of the table rows.
Each column is as wide as its 320 registers need at half density, about
2.4 um, and with the 1.08 um keep-out of the tables beside it this sets the
side strips at about 3.5 um. The rest of each strip stays open to other cells.
Beside the table rows the strip's row pieces are only about 2.4 um wide, so
the minimum width below which row pieces are cut and left without a tap is
set under 2.4 um, and every piece keeps its rows and a tap.
After global placement each register is moved to the row of its pin within
its column, since the fence alone let the placer shuffle them along the
column. Every register then lies within about 10 um of its pin after
routing, so the full cycle between the stages is spent crossing the die. The bus runs on M4 in the bands and on
M6 over the table rows, about 115 bits over each row (section 8.2).

7.5 Pins
--------

Pins are placed by a script from the port list and the outline alone, so both
revisions get the same positions. The edges and their counts are given below.

=====  =====  ==============================================  =======
Edge   Pins   Ports                                           Layer
=====  =====  ==============================================  =======
west   320    ``pass_in[319:0]``                              M4
east   320    ``pass_out[319:0]``                             M4
north  34     ``jet_in_valid``, ``jet_in_data[31:0]``,        M5
              ``jet_in_ready``
south  130    results (34), register port (75), scan (17),    M5
              clocks and resets (4)
=====  =====  ==============================================  =======

The pass-through pins are spread in bit order at an equal pitch of about
0.29 um over the whole height of both side edges, 2.16 um clear of the core's
corners, and ``pass_out[b]`` lies opposite ``pass_in[b]``. The north pins are
centred at a pitch of 0.96 um. The south pins are grouped by interface and
centred at an equal pitch over about 80% of the edge.

7.6 Routing layers
------------------

Signals use M1 to M7. M8 carries only supply straps and the block's supply
pins.


7.7 Spare cells
---------------

Every layout from release 1.2 carries spare cells, so that a functional fix
found after its base layers are fixed can be made in metal only. The spares
stand in clusters, each a full mix of the gates that such fixes need, and
every cluster is the same. A stage after the scan swap places them and fixes
them before global placement, so placement, repair and the tree work round
them. The stage reads only the floorplan, so the base revision and the
1.2 GHz grade get the same spares in the same places. The mix of a cluster is
given below.

=================  ===================  =====  ==============================================
Kind               Cell                 Count  Use
=================  ===================  =====  ==============================================
``inv``            INVx2                1      inversion, polarity of a new term
``buf``            BUFx2                1      fanout, a long new wire
``delay``          HB1xp67              2      hold padding on a new short path
``nand2``          NAND2x1              1      two-input inverting gate
``nor2``           NOR2x1               1      two-input inverting gate
``and2``           AND2x2               1      two-input gate, the usual enable or clear
``or2``            OR2x2                1      two-input gate, the usual set
``nand3``          NAND3x1              1      three-input inverting gate
``nor3``           NOR3x1               1      three-input inverting gate
``and3``           AND3x1               1      three-input gate
``or3``            OR3x1                1      three-input gate
``xor2``           XOR2x1               1      parity, compare and inversion under control
``aoi21``          AOI21x1              1      and-or with inversion, a mux term
``oai21``          OAI21x1              1      or-and with inversion, a mux term
``flop``           SDFHx1               1      a new or retimed register
``tielo``          TIELOx1              1      the cluster's tie
``tiehi``          TIEHIx1              1      a constant one for a fix
=================  ===================  =====  ==============================================

The cells are RVT, the flavour of the registers and the clock tree, and of
strength x1 or x2, strong enough for a new wire of 20 um and small enough to
keep the cluster at 3.726 x 0.54 um (two rows). The delay cells are the one
exception: ``HB1xp67`` is a hold buffer below x1, which the flow bars from
synthesis (``*xp*``) and frees for hold repair alone, so no netlist gate
maps onto it. The delay spares serve the hold padding that a metal fix adds
on its own new paths, and a fix's patch asks for them by kind, as it asks
for every spare (``eco_gate delay``). Every input of a cluster, the flop's
``CLK``, ``D``, ``SI`` and ``SE`` included, is tied low by its ``TIELOx1``
cell, so no spare switches and no spare flop is clocked. Outputs
are left unconnected, as is the ``TIEHIx1`` cell. A fix frees a spare's
inputs from the tie net and wires them, and a spare flop's clock goes to the
nearest leaf net of the tree. The gates and the tie nets are held against
repair, and the flops are left free, because the tree builder stops on a held
flop. Spare flops are kept off the scan chains.

The core is cut into a grid of 7 by 5 cells of 22.1 x 19.4 um, and each grid
cell whose rows cover at least a tenth of it gets one cluster, at the free
spot nearest the centre of its rows. A cell half covered by a table still
gets its cluster among its rows, and the four cells that lie almost wholly
under tables get none. This gives 31 clusters. Every row lies within 20.2 um
(Manhattan, to a cluster's centre) of a cluster, and the floorplan check
holds every register within 24 um of a spare of each kind. The stage
registers of the pass-through columns (section 7.4) are the exception: the
columns are 2.4 um wide, narrower than a cluster, and their registers are
held within 36 um.

Spares cost area and leakage for a fix that may never come, so the share is
set by the reach and not by a target. At 22 um a new connection costs about
as much as a gate of delay, which a fix can afford on most paths (section
9.1), while a denser grid would put half the clusters into rows that the
lanes' logic already fills. The 31 clusters hold 558 cells, 1.61% of the
34,640 cells of the base netlist, within the usual 1 to 2%, and each cluster
holds two to three times the gates of a typical late fix. The area and
utilization are given below (section 7.1 for the measure).

=============================================  ============  ============
Quantity                                       Without       With spares
=============================================  ============  ============
standard-cell area of the base netlist (um2)   4,819         4,880
utilization of the free area (section 7.1)     50.0%         50.6%
use of the rows (7,771 um2), synthesized area  62.0%         62.8%
cell area after the scan swap (um2)            5,270         5,330
use of the rows after the scan swap            67.8%         68.6%
=============================================  ============  ============

The first three rows measure the synthesized netlist, as section 7.1 does,
and the last two the netlist after the scan swap, whose scan flops are
larger, on the same 7,771 um2 of rows.

Instances are named ``spare_rYcX_KIND_N`` after the grid cell's row Y and
column X, the tie cells ``spare_rYcX_tielo`` and ``spare_rYcX_tiehi``, and
the tie net ``spare_rYcX_low``. Reports, the floorplan check and the metal
fix find the spares by these names. A spare whose inputs have left its tie
net has been taken by a fix.

8. Power grid
=============

8.1 Load
--------

The macros' Liberty views carry a placeholder internal power of 1.345 pJ per
clock edge, whatever the macro's size. The specification sets their power
instead, so the IR run uses a run-time copy of each macro's typical view
without its power groups, and each macro then draws exactly 1.5 mW (table) or
0.5 mW (bank). The copy keeps the view typical-only, so sign-off still derates
the macros by 10%. The load that the grid is sized for is given below.

==============================  ==============  ===================
Load                            Power (mW)      Current at 0.7 V
==============================  ==============  ===================
18 pair tables at 1.5 mW        27              39 mA
4 store banks at 0.5 mW         2               3 mA
logic (estimate)                30 to 40        43 to 57 mA
total                           59 to 69        84 to 99 mA
==============================  ==============  ===================

The limit is 3% of 0.7 V, which is 21 mV on each rail. The densest current
flows in the tables (7.6 uA/um2) and banks (8.1 uA/um2), against 4.5 to
6 uA/um2 in the logic (30 to 40 mW over the 9,638 um2 outside the macros), so
every level is sized for 8 uA/um2. Over the core of 15,045 um2 that is
120 mA, which covers the total with room.

8.2 Straps
----------

The grid is made of the layers below. Pitches are per net, and each VDD strap
has its VSS strap beside it at the spacing given.

==========================  ==========  ==========  ============  ===========
Layer                       Direction   Width (um)  Spacing (um)  Pitch (um)
==========================  ==========  ==========  ============  ===========
M1, M2 rails                along rows  0.018                     0.54
M5 straps                   vertical    0.120       0.072         5.4
M5 macro grid over tables   vertical    0.120       0.072         2.16
M6 straps                   horizontal  0.288       0.096         5.4
M7 straps                   vertical    0.544       0.288         10.8
M8 straps and block pins    horizontal  0.800       0.800         21.6
==========================  ==========  ==========  ============  ===========

M7 straps are needed because M6 and M8 run the same way. The macros' supply
pins are horizontal M4 bars. Over each table a grid of M5 straps crosses them
and meets the core's M6 straps. The banks are too short for a grid of their
own, so the core's M5 straps run over them with vias down to their bars. The
M8 straps run the full width of the core and are the block's supply pins, five
of each net on a core about 97 um tall. Over a table row the M6 straps take
about 75 of the 525 M6 tracks, which leaves room for the pass-through bus.

8.3 Drop budget
---------------

The drop of each part at its worst point is estimated below with the kit's RC
figures. Sheet resistances are 1.27 (M1), 0.83 (M2), 0.46 (M5), 0.38 (M6),
0.40 (M7) and 0.34 (M8) ohm a square. Vias are 17.2 ohm a cut for V2 and V3,
11.8 for V4 and V5 and 8.2 for V6 and V7. The cuts at a crossing are those
that the strap widths allow: three V2, two V3 and two V4 cuts on a rail, two
bar cuts of V5 (eight cuts each) from M5 to M6, 28 cuts from M6 to M7 and 70
from M7 to M8. A strap segment fed at both ends drops i R L^2 / 8, for a
current i and resistance R per um and a span L, and a segment fed at one end
drops i R L^2 / 2.

===============================================  ==================  =========
Part                                             Current             Drop (mV)
===============================================  ==================  =========
M1 and M2 rails between M5 straps, 5.4 um        4.3 uA/um           0.44
via stack M2 to M5                               23 uA a crossing    0.47
M5 between M6 straps, 5.4 um                     43 uA/um            0.60
vias M5 to M6                                    0.23 mA             0.17
M6 between M7 straps, 10.8 um                    43 uA/um            0.83
vias M6 to M7                                    0.47 mA             0.14
M7 between M8 straps, 21.6 um                    86 uA/um            3.70
vias M7 to M8                                    1.87 mA             0.22
M8 between feed points, 20 um                    173 uA/um           3.67
total                                                                10.2
===============================================  ==================  =========

M7 and M8 take most of the drop, because their spans are the longest. The
macro grid over a table drops about 0.2 mV, less than the M5 straps over
logic. Adding every part at its worst point overstates the drop, since the
worst points do not coincide. The half of the 21 mV that is left covers the
logic estimate, the via counts and the feed model. The figure rests on
typical-only macro views and is an estimate until the IR run on the routed
layout replaces it.

8.4 Feed points
---------------

The IR run feeds each supply net only where the chip's M9 straps would cross
the block's M8 pins of the same net, not along the whole of every M8 strap. The
chip's M9 straps are taken as 20 um apart for each net, the first 10 um from
the core's west edge. A core of about 155 um thus has eight feed points on
each M8 strap, and no end of a strap lies more than 10 um beyond its last
feed point, which drops no more than a 20 um span fed at both ends. M9 and
everything above it are taken as ideal, so the chip's own drop is left to the
chip.


9. Timing budgets
=================

9.1 Stages
----------

The budgets come from the SS views (RVT ``SDFHx1`` clock to output about
100 ps, setup about 35 ps), the locked uncertainty and the 5% derate. A stage
has the budget below.

==================================================  =========
Item                                                ps
==================================================  =========
clock period                                        943
setup uncertainty                                   30
clock to output                                     100
setup                                               35
5% derate on the data path                          about 41
5% derate on the clock paths not shared             about 17
logic and wire in one stage                         about 720
==================================================  =========

A 12 x 12 multiply and a 40-bit add with clear each fit in one stage.

9.2 Macro paths
---------------

With the macros clocked 60 ps early and derated by 10%, read data reach the
logic 180 ps after the register clock edge. After a read about 650 ps are left
for logic and wire to the next register. Into a macro the early clock and the
derated setup of 55 ps leave about 645 ps from a register. The table write bus,
which runs from the middle band to all eighteen tables, has to fit in that.

9.3 Ports
---------

Port budgets count from the mean clock arrival at the registers. Every input
is modelled as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with
4 fF. Inside the tile an input keeps (943 less the delay, 30 and 35) / 1.05,
and an output keeps 943 less the delay, 30 and 105, for logic and wire. Both
streams are registered at the tile's edge, and ``jet_in_ready`` comes from a
register through the gate with which the core's reset holds it low.
``result_ready`` cannot go into a single register, because the output register
drives ``result_valid`` and ``result_data`` and must take the next result at
the very edge of a transfer. It
drives only the output register's load enable and the result queue's pointers,
through one gate, and the register that counts transfers. The budgets are
given below.

=========================================  =========  ==============  ==============
Ports                                      Direction  Delay outside   Budget inside
=========================================  =========  ==============  ==============
``jet_in_valid``, ``jet_in_data``          in         380 ps          475 ps
``jet_in_ready``                           out        380 ps          428 ps
``pass_in``                                in         425 ps          430 ps
``pass_out``                               out        470 ps          338 ps
``result_valid``, ``result_data``          out        515 ps          293 ps
``result_ready``                           in         515 ps          346 ps
``scan_en``, ``scan_in`` (``func``)        in         380 ps          475 ps
``scan_out`` (``func``)                    out        380 ps          428 ps
register port (``reg_clk``, 10 ns)         in, out    4 ns            5.6 ns
every port in ``shift`` (10 ns)            in, out    4 ns            5.6 ns
=========================================  =========  ==============  ==============

9.4 Skew and cells
------------------

Registers on port paths must lie within the port skew window of the mean
clock arrival, 5% of the period (47 ps) or 30 ps. The clock tree holds them
within 30 ps, which meets the window whichever figure binds. Standard cells
may use SLVT for at most 32% of their count, for the chip's leakage budget.
RVT is the base flavour for registers and the clock tree, and LVT and SLVT are
left to timing repair. Hold is met at FF with 8 ps of uncertainty.


10. Pileup revision
===================

Pileup correction awaits the trigger menu group's approval, and first-article
parts use the base, so both revisions ship. The final RTL drop changes three
units.

* ``ecf_input`` subtracts rho times the area of the constituent's eta
  (``AREA0`` to ``AREA15``, chosen by eta[7:4]) from each constituent pT,
  clipped at zero. Rho comes from the header's bits 23:16.
* Pairs and triples beyond a programmable dR^2 cut (``DR2_CUT``) are zeroed
  through the existing accumulate enables.
* ``ecf_ratio`` adds C2 = E3 x PT / E2^2 with its own thresholds
  (``C2_THR0`` to ``C2_THR3``) and fills the c2 and c2_pass result bits. The ID
  register reads 0xECF00002.

The base already has what the drop needs at its ports and inside it. That is
the rho field, which the header queue keeps, the accumulate enables, the
reserved register addresses and the reserved result bits.

Section 3.6 gives the arithmetic of the area correction, the cut and C2, and
the ECF Tagger Tile Interface gives the new registers, the result bits and the
outcome of register writes during traffic. The case of a cut written during
traffic is in the pileup test plan.

The drop adds about 8% of logic, to about 50,000 cells at about 54%
utilization in the same outline. The outline, pins, clocks and targets stay,
and cells and macros may move. Its sign-off configuration includes the same
limits and holds the pins and outline frozen against the base layout.


11. Figures measured by the project
===================================

The testbench prints two figures that sign-off compares with the goals.
``FIGURE jet_interval_cycles`` comes from the workload run of sustained
16-constituent jets. It is the mean number of cycles between results after the
first, and the run asserts a lane read in every cycle.
``FIGURE result_latency_cycles`` comes from the latency run, in which jets of
every size from 0 to 16 constituents arrive with headers at least one interval
apart, a 16-constituent jet followed by a 3-constituent one among them. It is
the longest latency seen. The specification's limits hold the six-lane goals.

The project's own scripts measure the rest. Each figure below is given as
measured in the release run of both revisions (run r13 of the run records),
base first and pileup second.

=================================  ====================  ======================  ==========================
Figure                             Target                Measured by             Measured
=================================  ====================  ======================  ==========================
``bench_jet_interval_cycles``      at most 94            workload run            94, 94
``bench_result_latency_cycles``    at most 202           latency run             193, 193
cells of the netlist               about 46,000, pileup  synthesis               34,640 and 37,037
                                   about 50,000                                  synthesized, 39,352 and
                                                                                 42,017 placed
utilization                        50%, pileup about     floorplan check         50.0%, 53.2%
                                   54%
SLVT share                         at most 32%           cell count script       0%, 0%
static IR drop, each rail          at most 21 mV (3%)    sign-off                8.2 mV, 9.0 mV
power                              no limit              sign-off                47.3 mW, 48.2 mW
scan chains                        8 of equal length     shift simulation        8 of 773 to 774 flops,
                                                                                 8 of 827 to 828 flops
unknown control outputs            none after reset      four-state simulation   none, none
pins, keep-outs, orientations,     section 7             floorplan check in CI   as section 7, both
routing layers
regions after global placement     about 75% (7.2)       global placement        at most 73.0%, 80.0%
macro clock lead after the tree    60 +- 10 ps (6.2)     clock tree report       55.9 to 62.7,
                                                                                 53.5 to 68.5 ps
hold buffers at FF                 under 2,000           routed run              711, 233
=================================  ====================  ======================  ==========================

The IR drop and the power rest on typical-only macro views and stay estimates
after they are measured.


12. The 1.2 GHz grade
=====================

12.1 Period and budgets
-----------------------

The grade is the base revision with ``clk`` at 1.2 GHz (0.833 ns), in the
same slot: the same RTL, netlist, outline and pins, with the corner, OCV,
uncertainties, ``reg_clk`` and the ``shift`` mode of the 1.06 GHz grade. The
chip scales its port budgets with the period. Each delay outside the tile is
the share of the core period that the 1.06 GHz budgets give, rounded up, and
the constraints take it rounded up to 0.1 ps. These are the only numbers that
change, and ``constraints/ecf_tile_func.sdc`` reads them from variables
(``CLK_PERIOD_PS``, ``JET_BUDGET_PS``, ``PASS_IN_BUDGET_PS``,
``PASS_OUT_BUDGET_PS``, ``RESULT_BUDGET_PS``) that the flow and the grade's
sign-off configuration set. The inside budgets count as in section 9.3.

=========================================  =========  =======  ==============  ==============
Ports                                      Direction  Share    Delay outside   Budget inside
=========================================  =========  =======  ==============  ==============
core period (``clk``)                      n/a        n/a      833 ps          n/a
``jet_in_valid``, ``jet_in_data``          in         40.3%    335.7 ps        411.7 ps
``jet_in_ready``                           out        40.3%    335.7 ps        362.3 ps
``pass_in``                                in         45.1%    375.7 ps        373.6 ps
``pass_out``                               out        49.9%    415.7 ps        282.3 ps
``result_valid``, ``result_data``          out        54.7%    455.7 ps        242.3 ps
``result_ready``                           in         54.7%    455.7 ps        297.4 ps
``scan_en``, ``scan_in`` (``func``)        in         40.3%    335.7 ps        411.7 ps
``scan_out`` (``func``)                    out        40.3%    335.7 ps        362.3 ps
register port (``reg_clk``, 10 ns)         in, out    n/a      4 ns            5.6 ns
every port in ``shift`` (10 ns)            in, out    n/a      4 ns            5.6 ns
=========================================  =========  =======  ==============  ==============

The bounds of the two reset inputs and of the crossings between ``clk`` and
``reg_clk`` are one core period, 833 ps. A stage keeps about 620 ps for logic
and wire (section 9.1 with the shorter period).

12.2 Implementation
-------------------

The grade lays out the base revision's netlist, synthesized at 0.943 ns, so
its logic is the base revision's and the base's equivalence proof covers it.
Three settings of the flow differ, each at the cause that the first
measurement at 0.833 ns named (run r14 of the run records):

* Clock. The registers of the result unit, which capture ``result_ready``,
  and of the ratio unit, which sums the lanes' E3, hang on the ungated tree,
  which reaches them 25 to 45 ps before the lanes' and the pair unit's gated
  trees. The tree stage brings both groups to the mean arrival of the core
  registers with a delay buffer on each of their leaf nets, within 10 ps
  after it, inside the port-register window.
* Threshold flavour. After the repair on the global routes, the cells on the
  worst path of every endpoint with less than 40 ps of setup slack take
  their SLVT twin, the cells on most paths first, in rounds, up to 30% of
  the cells. Registers, clock gates and the clock tree stay RVT. No other
  stage may choose SLVT, and the stage lists every cell it swapped and the
  leakage at TT and SS before and after.
* Register-port clock. In ``shift`` the first register of chains 0 and 1
  is a ``reg_clk`` register that takes ``scan_in`` straight from its pin,
  whose delay counts from the core's mean arrival. In ``func`` the same path
  is bounded by one core period from that mean, which leaves it about 70 ps
  at SS, so no hold padding fits on it. The chain of delay buffers at the
  ``reg_clk`` pin therefore aims the register port's registers 50 ps before
  the core's mean at FF by the tree stage's estimate, which ends at about
  34 ps on the routed layout, and the shift hold of those registers is met
  without padding.
* Hold. The ECO on the extracted wires repairs hold at FF up to 10 ps.

The macro clock leads, the tree builder's settings and the floorplan are
the base revision's. The SLVT share stays under the 32% of section 9.4.

12.3 Figures
------------

The grade's figures as measured in release run r16, beside the goals that
its own limits hold:

=================================  ====================  ======================  ==========================
Figure                             Target                Measured by             Measured
=================================  ====================  ======================  ==========================
setup at SS, ``func``              0 ps or more          sign-off                +48.1 ps
hold at FF, both modes             0 ps or more          sign-off                +8.8 ps
``bench_jet_interval_cycles``      at most 94            workload run            94
``bench_result_latency_cycles``    at most 202           latency run             193
cells of the netlist               ceiling 74,000        synthesis               34,640 (the base
                                                                                 netlist), 40,842 placed
SLVT share                         at most 32%           cell count script       2.7%
static IR drop, each rail          at most 21 mV (3%)    sign-off                9.1 mV
power                              no limit              sign-off                50.8 mW
register port before the core at   ahead                 hand-off clock reports  34 ps
FF, routed
macro clock lead, routed, SS       60 +- 10 ps (6.2)     ECO step report         52.0 to 64.4 ps
hold buffers at FF                 under 2,000           routed run              761
=================================  ====================  ======================  ==========================

12.4 The pileup revision at 1.2 GHz
-----------------------------------

The chip's fast parts may also take the pileup revision. Its grade
(``ecf_tile_fast-pileup``) is the pileup revision's netlist, with release
1.2's change and its spares, laid out at 0.833 ns in the base revision's
outline with its pins. Its limits, period and port budgets are those of
section 12.1, and its function, registers and result word are the pileup
revision's (``ID`` reads 0xECF00002). The flow differs from the base
revision's grade in two settings:

* Threshold flavour. Every repair may choose SLVT, and the SLVT stage then
  runs as in section 12.2 on what is left under its margin. Meeting the
  period by sizing and buffering alone puts the pileup netlist's cells over
  65% of the free core, while SLVT costs no area. The share stays under the
  32% of section 9.4.
* Extraction. The routed stages are extracted by the same rules and
  extractor as sign-off, so that the flow's final slack and hold repair rest
  on sign-off's parasitics.

The clock groups, the register-port aim, the ECO's hold margin of 10 ps at
FF, the floorplan and the spares are those of the base revision's grade.
Its figures, from run r20 of the run records, final DEF e9cebf24:

=================================  ====================  ======================  ==========================
Figure                             Target                Measured by             Measured
=================================  ====================  ======================  ==========================
setup at SS, ``func``              0 ps or more          sign-off                +33.0 ps
hold at FF, both modes             0 ps or more          sign-off                +6.5 ps
``bench_jet_interval_cycles``      at most 94            workload run            94
``bench_result_latency_cycles``    at most 202           latency run             193
cells of the netlist               ceiling 74,000        synthesis               36,903, 42,818 placed
placed density                     at most 65%           floorplan check         64.1%
SLVT share                         at most 32%           cell count script       17.9%
static IR drop, each rail          at most 21 mV (3%)    sign-off                10.5 mV
power                              no limit              sign-off                51.4 mW
macro clock lead after the tree    60 +- 10 ps (6.2)     clock tree report       54.8 to 67.4 ps
hold buffers at FF                 under 2,000           routed run              830
=================================  ====================  ======================  ==========================


13. Release 1.4: tag enable
===========================

13.1 Function
-------------

Release 1.4 lets the chip silence the tags of one tile, for a sector whose
towers are noisy, while the tile keeps its stream flowing. The register
``CONTROL`` at address 0x05 holds one bit, ``TAG_ENABLE``, in bit 0 (ECF
Tagger Tile Interface, section 5). While ``TAG_ENABLE`` is 0, every result
word leaves the ratio unit with d2_pass at 0, and in the pileup revision with
c2_pass at 0 as well. The tag, d2, c2, empty and error fields, the latency and
interval of every result, the counters and the pass-through are the same as
with ``TAG_ENABLE`` at 1.

Each revision takes the change as a patch that is applied to the copy of its
release 1.2 sources: ``eco/eco2/rtl.patch`` after ``eco/eco1/rtl.patch`` in
the base revision, and ``eco/pileup/eco2_rtl.patch`` after the pileup series.
The masks of the four layouts of release 1.3 are made, so the change goes into
each of them in metal only (section 13.5). The new layouts are listed below,
each with its own sign-off configuration.

=============================  ==========================  ========  ========
Layout                         Start layout                Revision  ``clk``
=============================  ==========================  ========  ========
``ecf_tile-eco2``              ``ecf_tile-eco1``           base      1.06 GHz
``ecf_tile_fast-eco2``         ``ecf_tile_fast-eco1``      base      1.2 GHz
``ecf_tile-pileup-eco2``       ``ecf_tile-pileup``         pileup    1.06 GHz
``ecf_tile_fast-pileup-eco2``  ``ecf_tile_fast-pileup``    pileup    1.2 GHz
=============================  ==========================  ========  ========

13.2 Register and resets
------------------------

``TAG_ENABLE`` is one register in ``ecf_regs``, in the core domain beside the
bin edges and thresholds. It is clocked by the ungated ``clk`` and takes the
same synchronous reset ``rst`` from the core's reset synchronizer. A write of
``CONTROL`` loads it with bit 0 of the write data, and the other bits of
``CONTROL`` are not stored. Its value after a reset of either domain is given
in the ECF Tagger Tile Interface, sections 9.2 to 9.4.

The read multiplexer returns ``TAG_ENABLE`` in bit 0 of the read data for
address 0x05. Like every other register, it reaches the core read-data
register only through that register's load enable, the core's access valid.
That register therefore loads only in a cycle in which the core performs an
access. The access valid is high for a write as well, so a write also loads
the read data of its address (00000001 for a write of ``CONTROL`` with
``TAG_ENABLE`` at 1), but ``reg_rdata`` takes the register's value only at a
read's ``reg_ack`` (ECF Tagger Tile Interface, section 6), so no port shows
the load.

13.3 Writes and results in flight
---------------------------------

The gate on the pass bits sits in the last stage of the ratio unit, after the
error gate of release 1.2 and ahead of the result register
``u_ratio.out_result``. The result unit ``u_result`` (three waiting entries
and the output register ``out_data_q``) takes each word as it comes, so a
result that waits with ``result_valid`` high stays constant until it is
transferred, whatever is written to ``CONTROL`` meanwhile.

The core performs a write in the ``clk`` cycle in which its access valid is
high, and ``TAG_ENABLE`` takes the new value at the edge that ends that cycle,
called the write edge here. A result whose word the ratio unit registers after
the write edge carries the new setting. A result whose word was registered at
the write edge or before keeps the setting it was registered with, in
``out_result`` and in ``u_result``. A write therefore reaches every jet that
is in the store, the pair unit, the lanes or ratio stages 1 to 3 in the write
cycle. A jet in stage 4 in that cycle is registered at the write edge and
keeps the setting from before the write. The write takes effect whether or
not the ratio unit's clock runs.

The results that keep a setting from before the write are those registered
at or before the write edge and not yet transferred. Each of them holds one
of the sequencer's four result credits, which a jet takes as it enters the
pair unit and gives back in the cycle after its result is transferred, so at
most four exist at the write edge (at most one in ``out_result``, the others
in ``u_result``). Results leave in order, so these leave ahead of every
result registered later. ``reg_ack`` rises more than two ``reg_clk`` periods
after the write edge, because the acknowledge level passes a two-register
synchronizer and then the ``reg_ack`` register. Results transferred in that
time only lower the count, and results registered in it carry the new
setting.

With ``result_ready`` high, a result that the ratio unit registers at an edge
is transferred two ``clk`` edges later at the earliest, and the results ahead
of it leave one at each edge. The request passes the two registers of its
synchronizer before the core performs it, so at least three ``clk`` edges,
the write edge included, follow the rise of ``reg_req``. When
``result_ready`` is high in every ``clk`` cycle from the rise of ``reg_req``,
four results that wait then have left by the first edge after the write
edge, and a result registered at the write edge leaves at the second, so
every result from before the write has left by the second edge. That edge
comes before ``reg_ack`` whenever the ``clk`` period is no longer than the
``reg_clk`` period. With a longer ``clk`` period and a ``reg_clk`` edge just
after the write edge, the result registered at the write edge can be
transferred after ``reg_ack``. At the rated clocks ``clk`` is 10.6 times as
fast as ``reg_clk``. These steps give the rules that the ECF Tagger Tile
Interface states in section 10.

A core reset that meets a write of ``CONTROL`` has the outcomes that the ECF
Tagger Tile Interface gives in section 9.2 for every register, which leave
``TAG_ENABLE`` at 1 or at the written value, and the jets in flight are
discarded.

13.4 Identification
-------------------

``ID`` keeps its values in both revisions, so software tells a release 1.4
part from an earlier one by the read of ``CONTROL`` that the ECF Tagger Tile
Interface gives in section 5.

13.5 Metal change
-----------------

The change takes one spare flop for ``TAG_ENABLE`` and spare gates for the
address decode, the write and reset terms, the read-back and the gate on
each pass bit (section 7.7). It keeps the rules below.

* The flop's clock pin joins a leaf net of the ungated ``clk`` tree that
  already clocks registers of ``u_regs``. A gated leaf (the ratio unit's,
  the lanes' or the pair unit's) or a macro tap is never used, because a
  gated leaf stops while the tile is idle and a write performed then would be
  acknowledged and lost.
* The read-back term carries the core's access valid, as the read data of
  every other register do (section 13.2).
* The flop is stitched into one of the shorter scan chains, so the chains
  stay within one flop of each other, at the chain's link between two
  core-clock scan flops nearest to it, and never beside a synchronizer's
  stage. Where the chain's neighbours lie over 20 um away, spare buffers
  beside the flop and beside the flop ahead drive the long wires.
* Delay spares pad any new path that is short at FF.
* Each metal-changed netlist is proved equal to its changed RTL, synthesized
  again.

Release 1.2's change deleted the wiring of each changed net and routed it
whole on M2 to M7, which changed eight masks (M2 to M5 and V1 to V4). This
change keeps every existing wire, routes only the new connections, on M2 to
M4, and splices their wiring into the start layout. The step is tried first
on release 1.2's change from its start layout, as a trial that replaces
nothing. The aim is six masks (M2 to M4 and V1 to V3), and each new
configuration holds M5 and above with its ``[frozen]`` layers. A connection
that cannot be made under M5 is named with its reason, and the bound is then
M6 and above held, never more masks than release 1.2 changed. The ECO report
lists each taken spare with its distance to its loads, each new or cut
connection, the slack through the new logic at SS and FF in both modes, and
the masks changed.


14. Release 2.0: clock gates and power
======================================

14.1 Layouts
------------

Release 2.0 is the second mask set, with every layer laid out anew. Its
function is that of release 1.4, except at the edge where a domain enters
reset (ECF Tagger Tile Interface, sections 6 and 9.1). Release 1.2's error
rule (section 3.5) and release 1.4's tag enable (section 13) are taken from
the RTL, where earlier layouts made them with spare cells, and clock gates on
the registers that hold their value over many cycles recover power. The
testbench is release 1.4's, with its release 1.2 and 1.4 patches and the reset
entry tests, which only release 2.0's configurations run.

Each revision takes the gates as one more patch on the copy of its release
1.4 sources: ``eco/v2/rtl.patch`` after ``eco/eco1/rtl.patch`` and
``eco/eco2/rtl.patch`` in the base revision, and ``eco/pileup/v2_rtl.patch``
after the pileup series. The four layouts are listed below. As in section
12.2, a grade lays out the netlist of its revision synthesized at 0.943 ns.

=============================  ========  ========  ============================
Layout                         Revision  ``clk``   Release 1.4 layout replaced
=============================  ========  ========  ============================
``ecf_tile-v2``                base      1.06 GHz  ``ecf_tile-eco2``
``ecf_tile_fast-v2``           base      1.2 GHz   ``ecf_tile_fast-eco2``
``ecf_tile-pileup-v2``         pileup    1.06 GHz  ``ecf_tile-pileup-eco2``
``ecf_tile_fast-pileup-v2``    pileup    1.2 GHz   ``ecf_tile_fast-pileup-eco2``
=============================  ========  ========  ============================

Each layout is placed and routed whole from its netlist in the base
revision's outline with the base pins. Its sign-off configuration holds the
ports, pins, pin order and outline frozen against the base layout. The
outline, pins, clocks, modes, port budgets, limits and every other target
are those of the release 1.4 layout that it replaces. Each grade keeps the
threshold-flavour rule and register-port aim of its revision's grade
(sections 12.2 and 12.4).

The spare stage of section 7.7 runs again on each new floorplan and places
its 31 clusters afresh. No spare is taken, since both changes are in the
netlist. The ten layouts of release 1.4 keep their sources and settings, and
each is rebuilt byte for byte.

14.2 Clock gates
----------------

Each new gate is an ``ecf_clock_gate`` instance written in the RTL of its
unit, as the lanes' gates are. The gates and the registers of their groups
in the synthesized netlists of both revisions are listed below. Each enable
is given without the ``rst`` term that every gate adds.

==============================  =======================  =====  ======  ====================  ============
Gate                            Group                    Base   Pileup  Enable                Clock
==============================  =======================  =====  ======  ====================  ============
``u_store.u_queue_gate``        store queue, 16 slots    464    464     ``open_valid`` or     ``clk``
                                                                        ``close_valid``
``u_store.u_header_gate``       header of the jet in     28     28      ``pop``               ``clk``
                                the pair unit's file
``u_seq.u_context_gate``        context queue and start  268    292     ``pair_start``,       ``clk``
                                buffers                                 ``pair_e2_valid`` or
                                                                        ``lane_e3_valid[0]``
``u_regs.u_bank_gate``          bin edges, thresholds,   83     263     ``access_valid`` and  ``clk``
                                ``TAG_ENABLE``, pileup                  ``access_write``
                                registers
``u_regs.u_jet_count_gate``     ``JET_COUNT``            32     32      ``jet_accepted``      ``clk``
``u_regs.u_result_count_gate``  ``RESULT_COUNT``         32     32      ``result_sent``       ``clk``
``u_regs.u_error_count_gate``   ``ERROR_COUNT``          32     32      ``malformed_jet`` or  ``clk``
                                                                        ``stray_beat``
``u_result.u_waiting_gate``     three waiting entries    96     96      ``in_valid``          ``clk``
``u_pair.u_entry[e].u_gate``    register-file entry e    26     26      ``load_valid`` and    ``pair_clk``
                                (pT, eta, phi), e = 0    each   each    ``load_index`` = e
                                to 15
total, 24 gates                                          1,451  1,655
==============================  =======================  =====  ======  ====================  ============

The pileup revision adds ``buffer_cut_q`` to the sequencer's group and
``C2_THR0`` to ``C2_THR3``, ``DR2_CUT`` and ``AREA0`` to ``AREA15`` to the
bank's group. The pair unit's own gate keeps its 642 other registers (654 in
the pileup revision), so the file passes two gates in series.

The gates follow the rules below.

* An enable is formed from registers inside the tile and never from an
  input port.
* An enable is the OR of every condition that loads a register of its
  group in that cycle, and of ``rst``, so every gate is held open while
  its domain's synchronized reset is asserted.
* The test enable of every gate is ``scan_en``, so every register is
  clocked in ``shift``.
* A group of fewer than about 16 registers is not gated, since the gate
  draws clock power in every cycle itself and would save little on so few
  registers.
* The bank's gate opens on every write that the core performs, with no
  address decode, so a register added later at a free address is clocked
  on its own write.
* The result unit's output register ``out_data_q``, its valid flag, the
  pointers ``head_q`` and ``count_q`` and the transfer pulse ``sent`` stay
  on the ungated ``clk``. Their load depends on ``result_ready``, which
  arrives too late for a gate's enable (section 9.3), so only the waiting
  entries are gated, on the ratio unit's result valid.

Each gate belongs to its unit and is placed within the unit's region beside
its group. The store's loader and pointers, the sequencer's control flags,
the input, the pass-through and the register port stay on their ungated
clocks, as in section 6.1. The sentences of sections 6.1 and 13.2 that put
the store, the sequencer, the result queue and the register bank
(``TAG_ENABLE`` included) on the ungated ``clk`` describe the releases up to
1.4.

14.3 Kept leaf for spare flops
------------------------------

With the gates above, every register of the register bank sits behind the
bank's gate or a counter's gate, and no leaf of the ungated tree is left
beside it. A register that a metal change adds there must never take its
clock from a gate that its own write does not open. A write made while the
tile is idle would get no clock edge, ``reg_ack`` would still rise, and the
write would be lost. Scan shift opens every gate and does not show it.

A leaf of the ungated ``clk`` tree beside the register bank is therefore
kept for each of two spare flops. After detailed placement a flow stage
(``flow/spare_clock.tcl``) moves the clock pins of the two spare flops
nearest the centre of the bank's registers from their clusters' tie nets to
``clk``, before the tree is built, and the tree builder joins each of them
to an ungated leaf near it. The two flops may join two different leaves,
which also clock other ungated registers beside the bank, such as the
register port's. Their ``D``, ``SI`` and ``SE`` stay on the tie net, so
they load a constant 0, draw only their clock pins' power and stay off the
scan chains. A metal change that adds a register beside the bank takes one
of these flops as it stands. This replaces, for release 2.0, the leaf of
section 13.5 that already clocked registers of ``u_regs``. A spare flop
elsewhere joins an ungated leaf near it, never a gated leaf or a macro tap.
The spare survey names the leaf of each of the two flops, holds its driver
within 30 um of the centre of the bank's registers and traces it to the
``clk`` port through buffers only.

14.4 Clock tree
---------------

The tree is built anew in each layout with the gates as its nodes. The
ungated tree of ``clk`` drives the ungated registers and the clock pins of
every gate but those of the pair file, whose 16 gates hang on the pair
unit's gated tree, and each gate drives a tree of its own group. The tree
builder's bounds are those of the earlier layouts (25 ps of skew, 60 ps of
clock slew). The macro taps are made as in section 6.2 but aimed at a lead
of 65 ps (``CLOCK_MACRO_LEAD``), because the routed wires take a steady few
picoseconds off it. Every macro clock pin must still lead its registers by
60 +- 10 ps at SS after the tree.

A gated tree reaches its registers 25 to 45 ps after the ungated tree. The
registers of the result unit that stay ungated capture ``result_ready``,
whose budget counts from the core's mean arrival. In all four layouts the
tree stage therefore treats them as late groups, as the grade does in
section 12.2 (``CLOCK_LATE_GROUPS`` names ``u_result.out_*``, ``head_q``,
``count_q`` and ``sent``, each pattern a group of its own). A group whose
mean arrival lies more than 2 ps before the core's mean gets a delay
buffer, or a chain of up to three, on each of its leaf nets, of the size
and count that bring it nearest the core's mean and no more than 10 ps
after it. A group that every setting would take later than that is left
as it is, and the stage's log says so. The grades keep the ratio unit in
their late groups as well.

14.5 Routing, downsizing and hold
---------------------------------

Every routed stage is extracted by sign-off's rules and extractor, as in the
pileup grade (section 12.4), so the flow's repair and the downsizing rest on
sign-off's parasitics. The first detailed route is bounded to 20 iterations,
and the repair stage then routes the last markers again net by net. The
shift round of the ECO keeps the cells that input ports drive, as in the
pileup revision.

After fill, a stage (``flow/downsize.tcl``) downsizes cells on paths with
slack to spare on the routed and extracted layout. A cell is made smaller
only where its paths keep 20 ps of setup slack at SS, which covers the
spread between the flow's timing and sign-off's. The same power recovery
also makes cells larger on paths under that margin, a few hundred in a
layout, so the worst setup slack can rise in the stage. A result that would
leave the worst setup slack under the margin is taken back whole, and the
layout then leaves the stage unchanged. The resizing keeps each cell's
threshold flavour, and the cells of the clock network, the gates and the
registers keep their size. In the two grades each SLVT cell whose worst
path keeps the 20 ps margin with its LVT twin then takes the twin in place,
with no wire changed, because the threshold stage puts SLVT cells on whole
cones and the grade's leakage would otherwise rise above release 1.4's. The nets of the resized cells are
routed again, and the stage fails on any routing or antenna violation that
is left. Its summary gives setup at SS, hold at FF and the cell area before
and after.

The hold margins are those of release 1.4: 5 ps at FF in the tree stage's
repair, and in the ECO none in the 1.06 GHz layouts and 10 ps in the grades.
A smaller margin would save little, since all hold buffers drew about 0.24%
of the cells' power in release 1.4, while the gates add skew where gated and
ungated leaves meet. Hold buffers at FF must stay under 2,000 (section 6.2).

14.6 Power targets
------------------

The cells' power is sign-off's power figure on the workload less the macros'
fixed 29.0 mW (section 8.1). In release 1.4 the register groups that can be
gated drew 2.3 to 3.0 mW with their share of the leaf clock buffers, 12 to
13.5% of the cells' power (run r23 of the run records). A gate keeps its own
power, the clock trunk above it and the cycles in which its group is
written, while leakage (0.011 mW at TT in the base) and the hold buffers are
too small to matter. The target is therefore 8%. Before the layouts are
judged, a table built group by group from a power estimate of the first
gated netlist (run r23) must show it within reach.

The cells' power of each new layout must be at least 8% below that of the
release 1.4 layout of the same revision and grade, on the same workload,
corner and views. The macros' views are typical-only, but both releases are
measured alike, so the difference holds. Each target below is 92% of release
1.4's figure, rounded down to 0.01 mW.

=============================  ========  ========  ==================  ==============
Layout                         Revision  ``clk``   Release 1.4 cells'  Target, at
                                                   power (mW)          most (mW)
=============================  ========  ========  ==================  ==============
``ecf_tile-v2``                base      1.06 GHz  18.454              16.97
``ecf_tile_fast-v2``           base      1.2 GHz   21.387              19.67
``ecf_tile-pileup-v2``         pileup    1.06 GHz  19.370              17.82
``ecf_tile_fast-pileup-v2``    pileup    1.2 GHz   22.419              20.62
=============================  ========  ========  ==================  ==============

The cells' leakage at TT and at SS must not rise above that of the same
release 1.4 layout, and the SLVT share stays under 32% (section 9.4).

14.7 Figures
------------

The table below gives each layout's cells' power, leakage and SLVT share
from its whole sign-off run with ``--record`` (run r25 of the run records).
Run r23 gives the power by unit, class and register group of the first
release 2.0 layouts (run r24).

=============================  ============  ===============  ===========
Layout                         Cells' power  Leakage TT / SS  SLVT share
=============================  ============  ===============  ===========
``ecf_tile-v2``                16.06 mW      7.1 / 84.3 uW    0%
``ecf_tile_fast-v2``           19.32 mW      17.7 / 183.9 uW  0%
``ecf_tile-pileup-v2``         16.62 mW      7.7 / 91.9 uW    0%
``ecf_tile_fast-pileup-v2``    19.10 mW      31.5 / 251.2 uW  5.8%
=============================  ============  ===============  ===========