=========================
ECF Tagger Tile Interface
=========================

1. Design
=========

``ecf_tile`` receives jets from the clustering tile on a 32-bit valid/ready
stream and returns one 32-bit result per jet, in arrival order, on a second
valid/ready stream to the trigger-decision block. A request/acknowledge
register port on its own clock sets the pT-bin edges and the D2 thresholds and
reads the counters. In the pileup revision it also sets the C2 thresholds, the
dR^2 cut and the area table. From release 1.4 it can also silence the tags.
A 320-bit bus from the preprocessor to the global sorter passes through the
tile in exactly two ``clk`` cycles.

The arithmetic behind each result is defined in the ECF Tagger Tile
Specification, section 3, and the reference model follows it bit for bit. The
figures below are for ``LANES`` = 6 and hold for both revisions. Fields and
registers that only the pileup revision uses are marked as such, and the base
revision keeps them reserved.


2. Ports
========

The ports are listed below. The edges hold 320 pins west, 320 east, 34 north
and 130 south. In functional mode either clock may run below its rated
frequency, at any ratio to the other. A register-side reset needs ``clk`` at
least 1.5 times as fast as ``reg_clk`` (section 9.3).

=================  ====  =====  =====  ===========  ===========================================
Port               Dir   Width  Edge   Clock        Function
=================  ====  =====  =====  ===========  ===========================================
``clk``            in    1      south               core clock, 1.06 GHz
``rst_n``          in    1      south  ``clk``      core reset, active low, asynchronous at
                                                    the pin
``reg_clk``        in    1      south               register-port clock, 100 MHz, asynchronous
                                                    to ``clk``
``reg_rst_n``      in    1      south  ``reg_clk``  register-port reset, active low,
                                                    asynchronous at the pin
``jet_in_valid``   in    1      north  ``clk``      beat offered
``jet_in_data``    in    32     north  ``clk``      header or constituent beat
``jet_in_ready``   out   1      north  ``clk``      tile takes the beat
``result_valid``   out   1      south  ``clk``      result offered
``result_data``    out   32     south  ``clk``      result word
``result_ready``   in    1      south  ``clk``      decision block takes the result
``pass_in``        in    320    west   ``clk``      pass-through input
``pass_out``       out   320    east   ``clk``      pass-through output
``reg_req``        in    1      south  ``reg_clk``  request
``reg_write``      in    1      south  ``reg_clk``  1 for a write, 0 for a read
``reg_addr``       in    8      south  ``reg_clk``  word address
``reg_wdata``      in    32     south  ``reg_clk``  write data
``reg_ack``        out   1      south  ``reg_clk``  acknowledge, one cycle per request
``reg_rdata``      out   32     south  ``reg_clk``  read data
``scan_en``        in    1      south  ``clk``      scan shift enable
``scan_in``        in    8      south  ``clk``      scan chain inputs
``scan_out``       out   8      south  ``clk``      scan chain outputs
=================  ====  =====  =====  ===========  ===========================================


3. Jet stream
=============

A beat is transferred at a rising ``clk`` edge at which ``jet_in_valid`` and
``jet_in_ready`` are both high. Only transferred beats count, so the source may
lower ``jet_in_valid`` or change ``jet_in_data`` in any cycle without a
transfer. ``jet_in_ready`` comes from a register through one gate, with which
the core's reset holds it low (section 9.1).

A jet is one header beat followed by as many constituent beats as its count,
one beat each. Bit 31 tells a header from a constituent. The header holds the
fields below.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
31       header      1
30:29    reserved    ignored
28:24    count       constituents that follow, 0 to 16 valid, 17 to 31 malformed
23:16    rho         pileup density, unsigned, used only by the pileup revision
15:8     tag         returned in the result
7:0      reserved    ignored
=======  ==========  ===========================================================

A constituent beat holds the fields below.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
31       header      0
30:26    reserved    ignored
25:16    pt          unsigned, 10 bits
15:8     eta         signed two's complement, 8 bits
7:0      phi         unsigned, 256 counts per turn
=======  ==========  ===========================================================

Constituent c of a jet (counted from 0 in arrival order) is constituent c of
the arithmetic. pT order is expected but never checked. A jet with a count of 0
is complete at its header.

The store holds 16 jets, and a jet takes its slot at its header.
``jet_in_ready`` is low while the store has no free slot for another jet. With
one slot free it is low in every other cycle until a header comes, and it may
also fall between the beats of a jet that is still arriving.


4. Results
==========

A result is transferred at a rising ``clk`` edge at which ``result_valid`` and
``result_ready`` are both high. ``result_data`` comes straight from registers,
and ``result_valid`` from a register through one gate, with which the core's
reset holds it low (section 9.1). Once ``result_valid`` is high it stays high, with
``result_data`` constant, until the result is transferred. Every accepted
header gives exactly one result, and results leave in the order of their
headers.

``result_ready`` drives only the load enable of the output register and the
pointers of the result queue, through one gate, and the register that counts
transfers. It cannot go into a single register, because the output register
must take the next result at the very edge of a transfer, so ``result_ready``
has to reach its load enable in the same cycle.

The result word holds the fields below. The two revisions differ only in c2
and c2_pass.

=======  ==========  ==============================  ==============================
Bits     Field       Base revision                   Pileup revision
=======  ==========  ==============================  ==============================
31:24    tag         the header's tag                as base
23:14    d2          signed log2(D2) in units of     as base
                     1/32
13:4     c2          reserved, 0                     signed log2(C2) in units of
                                                     1/32, 0 when empty
3        d2_pass     1 when the jet is not empty,    as base
                     has no error (from 1.2),
                     ``TAG_ENABLE`` is 1 (from
                     1.4) and d2 is below the D2
                     threshold of its pT bin
2        c2_pass     reserved, 0                     1 when the jet is not empty,
                                                     has no error (from 1.2),
                                                     ``TAG_ENABLE`` is 1 (from
                                                     1.4) and c2 is below the C2
                                                     threshold of its pT bin
1        empty       1 when E2 or E3 is 0            as base
0        error       1 when the count was above 16   as base
                     or the jet was closed early by
                     a header
=======  ==========  ==============================  ==============================

In the pileup revision the pT sum, E2 and E3 are formed from the corrected
constituent pT, and E2 and E3 only from the pairs and triples within the dR^2
cut (ECF Tagger Tile Specification, section 3.6). The pT bin, d2, d2_pass and
empty follow from these. With the pileup registers at their reset values, every
field but c2 and c2_pass equals that of the base revision.

Latency is counted from the ``clk`` edge that transfers a jet's last beat (its
last constituent, its header for a count of 0, or the header that closes it
early) to the edge that transfers its result, with ``result_ready`` high. The figures that verification checks are
given below.

========================================================  ======================
Quantity                                                  Value
========================================================  ======================
result interval for sustained 16-constituent jets         94 cycles
latency of a jet that finds no other jet in the tile      at most 186 cycles
latency of a jet whose header comes at least 94 cycles    at most 202 cycles
after the previous header, when every earlier jet since
the tile was last empty was complete within 16 cycles of
its header and came at least 94 cycles after the one
before it
result queue                                              4 results
store                                                     16 jets
jets accepted and not yet returned while                  at most 21
``result_ready`` stays low
========================================================  ======================

The 21 jets are 16 in the store, one in the pair unit's register file and four
whose results wait in the result queue. Jets that come closer than 94 cycles
are queued, and no latency bound applies to them. The bounds for four and five
lanes are given in the ECF Tagger Tile Specification, section 4.

While ``result_ready`` is low, results fill the result queue, jets then wait in
the store, and ``jet_in_ready`` falls once the store is full. No jet is dropped,
and the results leave in order once ``result_ready`` rises.


5. Register map
===============

``reg_addr`` is a word address and the data are 32 bits wide. The registers are
listed below with their reset values. Those marked pileup exist only in the
pileup revision, and the base revision keeps their addresses reserved.
``CONTROL`` exists in both revisions from release 1.4, and earlier parts keep
its address unlisted.

=============  ================  ============  ==============  ==============================================
Address        Name              Access        Reset           Content
=============  ================  ============  ==============  ==============================================
0x00           ``ID``            RO            0xECF00001      block and revision (pileup revision
                                                               0xECF00002)
0x01           ``STATUS``        RO            0               [4:0] jets in the store, each from two
                                                               ``clk`` cycles after its header until it
                                                               has been loaded into the pair unit's
                                                               register file, [8] busy, set while any
                                                               jet is in the tile, and for one cycle
                                                               after each stray beat
0x02           ``JET_COUNT``     RO            0               headers accepted, wraps
0x03           ``RESULT_COUNT``  RO            0               results transferred, wraps
0x04           ``ERROR_COUNT``   RO            0               [15:0] malformed jets, [31:16] stray
                                                               constituent beats, each half saturating
0x05           ``CONTROL``       RW, from 1.4  0x00000001      [0] ``TAG_ENABLE``, 0 clears d2_pass and
                                                               c2_pass of every result
0x08 to 0x0A   ``BIN_EDGE0`` to  RW            200, 400, 800   [13:0] unsigned pT-sum bin edges
               ``BIN_EDGE2``
0x0C to 0x0F   ``D2_THR0`` to    RW            16 each         [9:0] signed D2 threshold of each bin, in
               ``D2_THR3``                                     units of d2
0x10 to 0x13   ``C2_THR0`` to    RW, pileup    16 each         [9:0] signed C2 threshold of each bin, in
               ``C2_THR3``                                     units of c2
0x14           ``DR2_CUT``       RW, pileup    4095            [11:0] unsigned dR^2 cut in counts squared,
                                                               compared with w
0x20 to 0x2F   ``AREA0`` to      RW, pileup    0 each          [7:0] unsigned area of eta band n
               ``AREA15``                                      (n = eta[7:4]), the correction being
                                                               (rho x ``AREAn``) >> 6
others                           none                          read 0
=============  ================  ============  ==============  ==============================================

Unused bits read 0, so ``D2_THR`` and ``C2_THR`` read back without sign
extension. Writes to read-only, reserved and unlisted addresses are ignored and
still acknowledged, and reserved and unlisted addresses read 0. ``JET_COUNT``
counts every accepted header, malformed or not, and with ``RESULT_COUNT`` wraps
at 2^32. Each half of ``ERROR_COUNT`` stops at 65,535. Reads have no side
effects.

``CONTROL`` stores only bit 0. Its other bits read 0, and writes to them are
ignored. While ``TAG_ENABLE`` is 0, every result leaves with d2_pass 0, and
with c2_pass 0 in the pileup revision. Every other field of the result, its
latency, the counters and the stream are as with ``TAG_ENABLE`` at 1. A write
meets the results in flight as given in section 10, and the value of
``TAG_ENABLE`` after each reset is given in section 9.

``ID`` is the same as in earlier releases. Software tells a release 1.4 part
from an earlier one by reading ``CONTROL`` after a reset of the core. A
release 1.4 part reads 1, and an earlier part reads 0, because 0x05 is
unlisted there. A read after a reset of the register port alone is no such
test, because that reset leaves ``TAG_ENABLE`` as it was (section 9.3), and a
release 1.4 part on which it was written 0 then reads 0 like an earlier part.


6. Register-port protocol
=========================

``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` are sampled on the
rising edge of ``reg_clk``. An access runs in the steps below.

1. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. The request starts in the first cycle in which ``reg_req`` is
   high and the port is idle.
2. The master holds all four signals constant up to and including the cycle in
   which ``reg_ack`` is high.
3. The port captures the write flag, address and data as the request starts and
   raises its request level. The level is synchronized into ``clk``, and the
   core performs the access once.
4. The core raises its acknowledge level, which is synchronized back into
   ``reg_clk``. The port then raises ``reg_ack`` for exactly one ``reg_clk``
   cycle and lowers its request level.
5. For a read, ``reg_rdata`` takes the data at the ``reg_clk`` edge that
   starts the ``reg_ack`` cycle and keeps them until the next read's
   ``reg_ack``. It changes at no other edge, except that a reset of the
   register side clears it to 0. A write leaves ``reg_rdata`` unchanged.
6. The core lowers its acknowledge level when it sees the request level low.
   From the cycle after ``reg_ack``, ``reg_req`` high starts the next request,
   which the port takes once its handshake is idle.

With both domains out of reset and both clocks at their rated frequency, an
access takes a fixed number of ``reg_clk`` cycles. When the request starts in
cycle 0, the core performs it within cycle 1, and ``reg_ack`` is high in
cycle 4. The acknowledge level is still seen in the ``reg_ack`` cycle and is
seen low from cycle 6, so a request held from cycle 5 starts in cycle 6.
Back-to-back accesses therefore take 6 ``reg_clk`` cycles each.

Four levels cross between the domains, each through a two-register
synchronizer. They are listed below.

====================  ========================  =============================================
Level                 Direction                 Meaning
====================  ========================  =============================================
request               ``reg_clk`` to ``clk``    a request is pending, and the held write
                                                flag, address and data are valid
acknowledge           ``clk`` to ``reg_clk``    the core has performed the access, and the
                                                core read-data register is valid
core reset state      ``clk`` to ``reg_clk``    the core has left a reset and waits for the
                                                register side to see it (section 9.2)
reset echo            ``reg_clk`` to ``clk``    the register side's view of the core reset
                                                state, returned to the core
====================  ========================  =============================================

Because the port captures the fields as the request starts, a change of
``reg_write``, ``reg_addr`` or ``reg_wdata`` before ``reg_ack`` has no effect on
that access, and a ``reg_req`` that falls before ``reg_ack`` does not cancel
it. Such a request is still performed once and acknowledged once, unless a
core reset meets it. The port then drops it, because it raises a request
again only from a ``reg_req`` that is high.


7. Pass-through and scan
========================

``pass_out`` equals ``pass_in`` delayed by exactly two ``clk`` cycles. The two
stages have no reset and keep flowing during a core reset. ``pass_out`` is
unknown only for the first two cycles after ``clk`` starts, and it is data, not
a control output.

``scan_en`` must be low in functional operation. In scan shift both clocks run
at 10 ns with ``scan_en`` high, and eight chains shift from ``scan_in`` to
``scan_out``. The chains exist in the netlist only. In the RTL ``scan_in`` is
unread and ``scan_out`` is 0.


8. Malformed sequences
======================

Every sequence on the stream has a defined outcome. The effective count n of a
jet is the number of constituents actually received, at most 16. The outcome of
each malformed case is given below.

.. list-table::
   :header-rows: 1
   :widths: 24 46 16 14

   * - Case
     - Outcome
     - Result
     - Counter
   * - count above 16 (17 to 31)
     - The jet takes the next 16 constituent beats. Later constituent beats
       arrive where a header is due and are stray (next row).
     - error set, n = 16
     - malformed jets
   * - constituent where a header is due
     - The beat is accepted, since ``jet_in_ready`` is not lowered for it, and
       then dropped.
     - none
     - stray beats
   * - header where a constituent is due
     - The open jet is closed with the n constituents received so far. The
       header then starts a new jet as usual.
     - error set for the closed jet
     - malformed jets
   * - fewer than three constituents (n = 0, 1 or 2)
     - The jet is processed like any other and takes the same cycles.
     - empty set, d2 = 0, d2_pass = 0
     - none
   * - E2 or E3 equal to 0 with three or more constituents
     - As for any other jet.
     - empty set, d2 = 0, d2_pass = 0
     - none

A malformed jet is counted once, in ``ERROR_COUNT[15:0]``, even when its count
was above 16 and it was also closed early. It is counted two ``clk`` cycles
after the beat that closes it is transferred, which is its 16th constituent or
the header that closes it early. A jet closed early with fewer than
three constituents has both error and empty set. From release 1.2 a jet with
error set has d2_pass = 0, and c2_pass = 0 in the pileup revision, and keeps
its d2 and c2 (ECF Tagger Tile Specification, section 3.5). Stray beats are
counted in ``ERROR_COUNT[31:16]`` and are not jets, so ``JET_COUNT`` does not
change.

In the pileup revision an empty jet also has c2 = 0 and c2_pass = 0. Each
constituent is corrected with the rho of the jet in which it is counted. A jet
is also empty when the area correction leaves fewer than three constituents
with a pT above 0, or when the dR^2 cut leaves its E2 or E3 at 0.


9. Resets
=========

9.1 Reset pins
--------------

Both resets are active low and asserted asynchronously at the pins. Each is
synchronized by two registers in its own domain, and every register uses a
synchronous reset. A domain therefore enters reset at the second or third edge
of its clock after its pin falls, and leaves it at the second or third edge
after the pin rises. Each pin must stay low for at least three cycles of its
own clock, with that clock running.

No port accepts a transfer while the logic behind it is in reset.
``jet_in_ready`` and ``result_valid`` are their registers gated by the core's
synchronized reset, so both are low from the first cycle of a core reset, and
a transfer decided at the edge that asserts that reset is withheld.
``reg_ack`` is the registered acknowledge gated by the register side's
synchronized reset, so it is low from the first cycle of a register-side reset,
and an acknowledge decided at the edge that asserts that reset is withheld.
``reg_rdata`` is gated in the same way and reads 0 from that edge.
``reg_ack`` is also low while the register side sees the core's reset state,
and an access that starts during a core reset is acknowledged only after the
register side has seen that reset. An access that the core performed before a
core reset can still be acknowledged during it (section 9.2). After a core reset
``jet_in_ready`` rises at most 8 ``clk`` cycles after ``rst_n`` rises. With
both clocks at their rated frequency, a request that is held from the first
``reg_clk`` cycle after either reset pin rises is acknowledged at most 16
``reg_clk`` cycles after that pin rises.

9.2 Core reset alone
--------------------

A reset of the core alone (``rst_n``) has the outcomes below.

* Every core register returns to its reset value. The counters and
  ``STATUS`` read 0, and the bin edges and thresholds (and in the pileup
  revision the cut and the area table) return to their defaults.
  ``TAG_ENABLE`` returns to 1.
* The store and every jet in flight are discarded, and no result is given for
  them. Beats transferred before the core enters reset belong to these jets.
  After the reset the store is empty, and a constituent beat that arrives
  first is stray.
* The core's reset state is synchronized into ``reg_clk``. While the register
  side sees it, ``reg_ack`` stays low and the register side lowers its request
  level. The port raises the pending request again from the ``reg_req``
  that the master holds, and the request is performed once after the reset
  ends.
* The core raises its reset state soon after every reset ends and holds it
  until its echo has come back from the register side and the request level
  is low. The register side therefore sees every core reset just after it
  ends, even the shortest, and the core performs accesses only after that.
* After its reset, the core performs no access until it has seen the request
  level low. A request level left high from before the reset is therefore
  never performed twice.
* The core read-data register is not reset. An access that the core performed
  before the reset, and whose acknowledge the register side saw before it saw
  the reset, is acknowledged normally, with the data read before the reset. A
  read is never acknowledged with data cleared by the reset.
* A write that is acknowledged normally in this way is undone by the reset,
  and the register holds its reset value afterwards. A write that the core
  performed but whose acknowledge the reset cleared before the register side
  saw it is performed again after the reset, and it is in force when its
  ``reg_ack`` comes. The first outcome occurs when a ``reg_clk`` edge comes
  after the ``clk`` edge that ends the cycle in which the core performs the
  write and before the ``clk`` edge at which the core enters reset (section
  9.1), and the second otherwise.
* The register side is not reset, and the pass-through keeps flowing.

9.3 Register-port reset alone
-----------------------------

A reset of the register side alone (``reg_rst_n``) has the outcomes below.

* The register side returns to idle, with ``reg_ack`` low, ``reg_rdata`` 0 and
  the request level low. ``reg_ack`` is low from the first cycle of the reset
  and stays low while the register side is in reset.
* A pending request is dropped and must be sent again. A master that holds
  ``reg_req`` high through the reset has it taken as a new request.
* A write that the core has already performed stays performed, exactly once.
  If the master sends it again, it is performed again with the same value.
* The core lowers its acknowledge level when it sees the request level low.
  The core domain is not otherwise affected, and jets and results keep
  flowing. ``CONTROL`` and every other register keep their values.
* After the reset the port starts no request until it has seen the core's
  current state.
* The held write flag, address and data have no reset and change only when a
  request starts, at least three ``reg_clk`` cycles after the reset lowered
  the request level. The core has then seen the request level low and no
  longer uses them, provided that ``clk`` runs at least 1.5 times as fast as
  ``reg_clk``. At the rated clocks the ratio is 10.6.

9.4 Both resets
---------------

When both resets overlap, each domain does what it does alone. The pending
request is dropped, the core discards its jets, and both sides come out idle
with the request level low, so the core may perform the next request as soon
as it sees it. Whichever domain leaves reset first, a request held from before
is performed once, after both have left reset.

9.5 First cycle after a reset
-----------------------------

Each access offered in the first cycle after a reset ends has the outcome
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - header offered from the first ``clk`` cycle after ``rst_n`` rises
     - Accepted at the first edge with ``jet_in_ready`` high and processed
       normally.
   * - register request from the first ``reg_clk`` cycle after ``rst_n`` rises
     - Waits until the register side sees the core out of reset, then is
       performed once. A read returns the values after the reset.
   * - register request from the first ``reg_clk`` cycle after ``reg_rst_n``
       rises
     - Waits until the register side has left reset and seen the core's
       state, then is performed once.
   * - ``result_ready`` in the first ``clk`` cycle after ``rst_n`` rises
     - No effect. ``result_valid`` stays low until the first new result.
   * - stream traffic in the first ``reg_clk`` cycle after ``reg_rst_n`` rises
     - No effect. The stream does not depend on the register side.

The bounds of section 9.1 apply to each of these. ``reg_clk`` may stop, or
never start, while no access is pending. The stream does not need it.


10. Where requests meet
=======================

Where two requests can meet on one address or resource, the outcome is given
below, or the statement that the order is free. For a register write, a value
from before the write, or an old value, is one that the register held before
the core performed the write. It need not be the value that the write
replaces, since a jet or result still in flight can carry a value from before
an earlier write. The new value is the one written, or that of a later write.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - The input writes a store bank while the loader reads it.
     - The write wins and the loader retries its read in a later cycle. Results,
       latency bounds and ``jet_in_ready`` are not affected.
   * - A bin-edge or threshold write meets a jet that uses these values.
     - A jet whose last beat is transferred after ``reg_ack`` uses the new
       value. A jet whose result is transferred before ``reg_req`` rises uses
       a value from before the write. A jet whose result is transferred more
       than 16 ``clk`` cycles after ``reg_ack``, with ``result_ready`` high
       in every one of those cycles, uses the new value. Every other jet
       uses an old or the new value, and the order is free. A jet reads all
       three bin edges and all four thresholds in one cycle.
   * - A register access meets a core reset.
     - Section 9.2.
   * - ``result_ready`` stays low with the result queue full.
     - Back-pressure reaches ``jet_in_ready`` through the store (section 4). No
       jet is dropped, and results keep their order.
   * - Both resets are asserted together.
     - Section 9.4.
   * - An access comes in the first cycle after a reset.
     - Section 9.5.
   * - A counter or ``STATUS`` is read in the cycle in which it changes.
     - The read returns the value before or after the change, and the order is
       free. No count is lost.
   * - The pair unit would write a table buffer that the lanes still read.
     - It cannot. The pair unit starts a buffer only after the lanes have
       made their last read of the jet that was last in it.
   * - A ``C2_THR`` write meets a jet that uses these values (pileup
       revision).
     - The rule of the bin-edge and threshold row applies. A jet reads all
       four C2 thresholds in the same cycle as the bin edges and the D2
       thresholds.
   * - An ``AREA`` write meets constituents in the input (pileup revision).
     - The order is free, and a constituent is corrected with the old or the
       new area. A constituent transferred before ``reg_req`` rises uses the
       old area, and one transferred after ``reg_ack`` uses the new. To keep
       every constituent of a jet on one table, write
       ``AREA`` only while ``STATUS[8]`` (busy) is 0.
   * - A ``DR2_CUT`` write meets jets in the tile (pileup revision).
     - Every jet whose header is transferred after ``reg_ack`` rises uses the
       new cut for its E2 and every E3 partial. A jet whose header was
       transferred earlier takes the cut that ``DR2_CUT`` holds when the jet
       enters the pair unit, so it uses the old or the new cut, one cut for
       E2 and E3, and the order is free. A jet that has entered the pair unit
       keeps its cut. No bound in cycles after ``reg_ack`` holds for a jet in
       flight, since it can wait in the store for as long as
       ``result_ready`` holds results back. The rule holds because the core
       performs the write at least two ``reg_clk`` cycles before ``reg_ack``
       rises, and a jet enters the pair unit only after its header.
   * - A ``CONTROL`` write meets results in flight (from release 1.4).
     - A result transferred before ``reg_req`` rises carries a setting from
       before the write. At most the first 4 results transferred after
       ``reg_ack`` carry a setting from before the write, and every later
       one carries the new setting. The 4 is reached when four results wait
       in the result queue as ``reg_req`` rises and ``result_ready`` stays
       low until after ``reg_ack``. When ``result_ready`` is high in every
       ``clk`` cycle from the rise of ``reg_req`` to ``reg_ack`` and the
       ``clk`` period is no longer than the ``reg_clk`` period, every result
       transferred after ``reg_ack`` carries the new setting. A result
       transferred from the rise of ``reg_req`` to ``reg_ack`` carries a
       setting from before the write or the new one, and the order is free.
       A result offered with ``result_valid`` high stays constant until it
       is transferred, whatever is written meanwhile. Only d2_pass and
       c2_pass depend on the setting. The ECF Tagger Tile Specification
       derives these rules in section 13.3.
