=============================
ECF Tagger Tile Design Review
=============================

1. Findings
===========

The plan was reviewed before any design work, from the requirements and the
plan alone, by reviewers who had no part in it. Concrete cases were worked
through it, its budgets were computed again from the ASAP7 LEF and Liberty
views, and only faults that could be shown were reported. No requirement was
eased. A second review, of the register-port reset rules and the pileup
revision, added rows S1 and S2. The first synthesis set six lanes, so the
tables now stand in two rows. A review of that floorplan added rows F1 to F4,
and rows R1, R2 and R7 give the outcome for six lanes.

Each finding is listed below with its failing case, its severity, the fix now
in the ECF Tagger Tile Specification or the reason for none, and what covers
it. A covering run that has not been made yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Fifteen tables of 8.36 um and eight channels of 4 um make 157.4 um
       against a core about 158 um wide. No room is left for the pass-through
       columns, and about 108 west pins lie beside the row with no register
       near them.
     - high
     - Six lanes were chosen, and their 18 tables would need a row of about
       182 um in a core about 155 um wide. The tables stand in two rows of
       nine with the pair unit between them, and the rows stop about 3.5 um
       short of both side edges. The stage columns run the full height of the
       west and east edges, and the pass-through pins are spread over the
       whole of both edges.
     - CI floorplan check of pin sides, table rows and orientations, passed on
       the two-row layout with 9 um side strips. Global route of run r03 with
       the narrowed strips (r03). Frozen outline with both rows (r06), and the
       floorplan check on both revisions' routed layouts in the release run
       (r13).
   * - R2
     - With the row centred, the south band (4,990 um2) must hold 30,700 of
       43,500 estimated cells, about 3,900 um2 or 78%, while the north band
       stays near 31%.
     - high
     - Superseded by two rows. Each lane's logic stands in the gap beside its
       tables and the band its reads leave to, the pair unit in the middle
       band, input and store in the north band and the other units in the
       south band. The split by region was reviewed again (F1, F2).
     - Region use after global placement, at most 73.0% (base) and 80.0%
       (pileup), the density maps and sign-off's routing check with no
       violation in both revisions (r10, r13).
   * - R3
     - A 16-constituent jet is followed 112 cycles after its header by a
       3-constituent jet. The second waits for the lanes and leaves 223 cycles
       after its last constituent, and jets sent back to back reach about 305.
     - high
     - A jet that finds the tile idle leaves within 204 cycles (budget 195,
       177 at six lanes, with the input writing the pair unit's register file
       while the pair unit is idle). Every jet whose header comes at least 112 cycles after
       the previous one then meets 220, whatever its size. Closer jets are
       queued, and the bound does not apply to them.
     - Bench latency run with every size from 0 to 16 and the case of 16
       followed by 3, with the goal on ``bench_result_latency_cycles``
       (r04, 193 cycles at the rated spacing; both revisions in r13).
   * - R4
     - At 560 / 5 = 112 triples per lane, starting the next jet only after
       the lanes finish, with a swap of 2 cycles, gives an interval of 114.
     - high
     - The next jet is committed before the last read, the triple counters
       wrap with the buffer bit toggled in the same cycle, and E3 is handed
       over in the clearing cycle.
     - Bench workload run, which asserts a lane read in every cycle, with the
       goal on ``bench_jet_interval_cycles`` (r04, 94 cycles; both revisions
       in r13).
   * - R5
     - The clock-gate enables are 0 during reset. A lane or the ratio unit
       that starts with a valid flag at 1 keeps it, and ``result_valid`` rises
       with no jet sent.
     - high
     - Every clock gate is held open while its domain's synchronized reset is
       asserted.
     - Four-state reset check and bench core_reset run (r04), gate-level
       runs from random starts (r05), both again for both revisions in the
       release run (r13).
       Each lane's gate closing 10 cycles after its last read and staying
       closed while the lane is idle, and no table read outside a slice, by
       the lane gate checker in the extra bench's workload and random runs,
       which catches the lane 3 gate held open and a table read enable stuck
       at 1 (mutants 12 and 13, r04 section 5).
   * - R6
     - Sign-off adds the specified 1.5 and 0.5 mW to each macro's Liberty
       power, a placeholder of 1.345 pJ per clock edge (about 2.85 mW per
       running clock pin), and would see about 137 mW against 54.5 mW. M6 and
       M8 both run horizontally, so without M7 straps the upper grid meets the
       lower one only where straps overlap.
     - high
     - M7 straps are added. The IR run uses a run-time copy of each macro's
       typical view without its placeholder power groups, so each macro draws
       the specified power, and the view stays typical-only so that the 10%
       derate still applies. The grid is derived from 84 to 99 mA at six
       lanes.
     - Sign-off power and IR checks on the routed layout (r03, 1.26%), and
       in the release run (r13: base 47.3 mW with 29.1 mW in the macros and
       1.18%, pileup 48.2 mW and 1.29%). No IR run was made on the trial
       placement.
   * - R7
     - Fixed slices of 112 triples leave triples 448 to 559 undone at four
       lanes and invent triples 560 to 671 at six. Four lanes give an interval
       of 140 and a latency of about 225, against goals of 112 and 220.
     - medium
     - Each lane takes S = ceil(560 / ``LANES``) triples and the last lane the
       remainder, with its spare cycles masked. The first synthesis set six
       lanes, so five lanes take 94 triples and the last 90 with four masked
       cycles, and the interval is 94. Six lanes need two table rows (R1), and
       the goals are restated (F4).
     - First synthesis record (r01). Bench workload, latency and model runs
       at six lanes (r04), and the bench of both revisions in r13.
   * - R8
     - The core performs a write and raises its acknowledge level, then
       ``rst_n`` falls. Depending on clock phase, ``reg_ack`` rises during the
       core reset or the write is performed twice.
     - medium
     - The core's reset state is synchronized into ``reg_clk``. While it is
       set, ``reg_ack`` stays low and the request waits, and the request is
       performed once after the reset ends.
     - Bench core_reset run (reset during a write, access in the first cycle
       after) and reg_reset run (access in the first cycle after), r04, and
       both revisions' benches in r13.
   * - R9
     - 943 less 30, 100 and 35 leaves 778 ps but omits the 5% derate. With it
       a stage keeps about 720 ps, stage 2 to the east pins 338 ps (not 400)
       and the result register to its pins 293 ps (not 350).
     - medium
     - Every stage and port budget was derived again from the SS views.
     - Placed timing at SS in the trial placement run, within 5% of the
       period (r02, +42.7 ps; routed r03, +25.3 ps). Port budgets and skew in
       both modes at every corner for both revisions in the release run (r13,
       setup +20.3 and +28.7 ps, port skew 22.2 and 24.9 ps).
   * - R10
     - The locked size figure (``cells = 92000``) lets the size check pass a
       synthesized netlist of 138,000 cells.
     - medium
     - The specification's limits now hold a ceiling of 74,000 cells, twice
       the pileup revision's 37,037, and the die area of the frozen outline.
       The outline is derived from the synthesized netlist at RTL freeze, so
       the netlist fits it by construction. The target of 46,000 cells is met
       by the choice of ``LANES`` and tracked by the project's own count.
     - First synthesis record (r01). Sign-off's size check and the die-area
       goal of both revisions in the release run (r13).
   * - S1
     - A core reset during a register read clears the core's read-data
       register, and the read can then be acknowledged with cleared data.
     - medium
     - The core read-data register is not reset. After a core reset the core
       performs no access until it has seen the request level low.
     - Bench core_reset run with a core reset during a read (r04), and both
       revisions' benches in r13.
   * - S2
     - Writing ``DR2_CUT`` while jets are in flight would let one jet's E2 use
       one cut and its E3 another.
     - medium
     - None in the base, which does not build the cut. In the pileup revision
       the cut is captured when a jet enters the pair unit and carried with its
       table buffer to the lanes, and the rule stands in the specification.
     - Pileup bench's cut_traffic run, in which every result must equal
       the reference with one cut for both E2 and E3, and the lanes taking the
       live cut instead of the carried one were caught (r08, r09). Every jet
       whose header follows a write's ``reg_ack`` must take the new cut, with
       headers placed within two cycles of ``reg_ack``, and a capture delayed
       by 56 cycles or more was caught (r04 section 5). The pileup bench
       in the release run (r13).
   * - F1
     - At 50% of the core less the macros, the cells fill 68.5% of the
       placement rows before the clock tree and repair, because halos,
       channels and the 9 um side strips take 19% of the area outside the
       macros. The north band is 95% loaded and the lane gaps 99%. After the
       tree and repair the rows reach 77 to 81%, and the pileup revision
       (385 um2 more in the same outline) 82 to 86%.
     - high
     - The side strips narrow from 9 to about 3.5 um (a stage column of
       2.4 um at 50% and the keep-out), and the 11 um gained widens the lane
       gaps from 17.0 to about 20.7 um. Keep-outs on the tables' pin-less
       back edges shrink where the macro grid allows. Every region is sized
       against its rows with about 25% kept for the tree and repair, and the
       placement-row utilization of each region is reported.
     - Floorplan report of run r03. CI floorplan check of
       placed density. The pileup revision's regions after global placement,
       97% and 87% in the north and south bands in r08, and at most 80.0%
       with band heights derived from each revision's units (r10, r13).
   * - F2
     - Units scatter. Most of the pair unit lands outside the middle band and
       the store outside the north band, the ratio unit and the sequencer sit
       in the lower row's gaps, and lane 1 fills lane 0's gap.
     - medium
     - Placement regions, soft where the placer keeps to them and otherwise
       fences with room to spare. The pair unit goes to the middle band, lane
       l to the gap that its copy 2 faces and the adjacent band, input and
       store to the north band, and the sequencer, ratio unit, result queue
       and registers to the south band.
     - Density map of run r03 before the clock tree, and the region report
       and density maps of both revisions (r10, r13).
   * - F3
     - With the side strips at about 3.5 um, their row pieces beside the table
       rows are about 2.4 um wide. A minimum row width above that for row
       cutting and taps drops those rows or leaves them without a tap.
     - low
     - The minimum row width for row cutting and tap insertion is set to
       2.4 um or less, and the rule is stated in the flow.
     - Tap check of the power step, which stops the flow when a row has no
       tap. Runs r03 and r13, both revisions.
   * - F4
     - The locked goals are the specification's five-lane figures, an
       interval of 112 and a latency of 220. At six lanes a design whose
       interval grew to 112 cycles, or whose latency grew by 18, would pass.
     - medium
     - The specification's limits now hold the six-lane goals of 94 cycles
       for the interval and 202 for the latency, and the bench takes the
       six-lane limits.
     - Bench workload and latency runs at six lanes (r04). Sign-off's goals
       of both revisions in the release run (r13).

The south pin count was corrected from 131 to 130 at the same time.


2. Spare cells and the release 1.2 change
=========================================

The spare-cell plan (ECF Tagger Tile Specification, section 7.7) and the
release 1.2 change were reviewed against the specification and the ECF Tagger
Tile Interface. The change clears d2_pass, and c2_pass in the pileup revision,
for every jet with error set, and leaves every other field, register and count
as it was. The plan was measured on the routed spare-cell layouts of the base
revision and the 1.2 GHz grade, and the change was tried in memory on the
nearest spare and timed. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The pileup revision does not take the change. Its patch series is
       unchanged, and the release 1.2 patches do not apply to its copy (the
       hunks in ``ecf_ratio.sv``, ``ecf_ref_pkg.sv`` and the bench fail).
       A jet closed early by a header, with d2 and c2 under their
       thresholds, still gets d2_pass = 1 and c2_pass = 1.
     - high
     - Proposed: a patch of the pileup series that gates both pass bits with
       ``stage_error[4]``, its reference rule for both bits, and the
       error-jet test with the C2 thresholds set like the D2 ones, so that
       each bit is seen to clear on its own.
     - Run: the pileup patches and then the release 1.2 RTL patch applied to
       a copy of the frozen sources. The patch is rejected, and both
       ``assign`` lines keep ``!stage_empty[4] &&`` alone. Planned: the
       pileup bench with the error-jet test.
   * - E2
     - The release 1.2 bench cannot pass its model test. It reads
       ``tests/cases/model_results_eco1.hex``, which does not exist, and the
       reference model has no switch that writes it.
     - high
     - Proposed: a switch in the model for the release 1.2 rule, off by
       default so that the base vectors stay, the expected results written by
       the model's generator with a note that says so, and a model test of
       both settings.
     - Run: ``+test=model`` on the patched copy ends in "model vectors
       missing or empty (2332 beats, 4294967295 results)" and BENCH FAIL.
   * - E3
     - The specification (sections 3.5 and 3.6) and the interface
       (sections 4 and 8) still say that a jet with error set gets its
       d2_pass and c2_pass like any other. A bench written from them
       rejects the changed netlist.
     - high
     - Proposed: the rule is stated once in each document, in the results
       table and in the malformed-sequence notes, with d2, c2, empty, error
       and ``ERROR_COUNT`` unchanged.
     - Run: the error-jet test passes on the patched RTL (two jets for each
       cause in each pT bin, 16 malformed jets counted) and fails on the
       frozen RTL with 40 errors.
   * - E4
     - A spare flop that a fix takes stays off the scan chains, and no check
       says so. The floorplan check counts every ``SDFH`` cell named
       ``spare_*`` as a spare, taken or not, and the chain item counts only
       the other flops.
     - medium
     - Fixed in the checks: a spare is taken once an input leaves its
       cluster's tie net or an output drives a load, and the scan trace and
       the floorplan check count a taken spare flop among the flops that
       must lie on a chain. A fix that takes a spare flop must therefore
       wire its ``SI`` from a neighbour on a chain and its ``SE`` to
       ``scan_en``.
     - Scan trace on all six layouts: 31 spare flops free and 0 taken. A
       copy in which ``spare_r2c3_flop_0`` takes its neighbour's data and
       clock fails the chains item of both checks, and a copy with it
       stitched into chain 2 passes the trace and the shift
       (``check-faults``, ``check-scan-fault``, run r20).
   * - E5
     - The delay spare ``HB1xp67`` is not of strength x1 or x2 as the plan
       says, and it falls under the flow's dont-use pattern ``*xp*``. A
       netlist synthesized again never holds it, so no netlist gate maps
       onto the delay spares.
     - low
     - Proposed: the plan says that the delay spares serve hold padding that
       the metal fix places itself, and the ECO stage maps them by kind
       rather than from the netlist.
     - None needed.
   * - E6
     - The utilization table mixes two areas. Its first two rows use the
       synthesized area (4,819 and 4,880 um2), while 67.8% and 68.6% of the
       rows come from the area after the scan swap (5,270 and 5,330 um2 of
       7,771 um2 of rows). On the synthesized area the rows hold 62.0% and
       62.8%.
     - low
     - Proposed: the table states the area after the scan swap in its own
       row, beside the rows' use.
     - Measured on the floorplan and spare-stage databases of the base.
   * - E7
     - The reach item counts a taken spare as if it were free. Once the
       change takes ``spare_r0c1_and2_0``, the nearest free AND2 of the
       registers around it is farther than the check reports, and the
       integration notes need the spares that are left.
     - low
     - Fixed: the floorplan check reports the reach of the free spares in
       the items ``free reach core`` and ``free reach pass``, beside the
       plan's items. A register beyond the limit is counted, and an item
       fails only when a kind has no free spare left.
     - With ``spare_r0c1_and2_0`` taken, the free AND2 reach is 24.9 um in
       the base's metal change and 25.0 um in the grade's, with 4 and 2
       registers beyond 24 um, while the plan's items give 20.3 and 20.4 um.
       A copy with every spare AND2 taken fails ``free reach core``
       (``check-faults``, run r20).

The plan holds where it was measured. The 31 tie nets keep their 36 inputs
each, repair changed no spare, and the spares' placements in the base and the
grade are identical. Sign-off's whole run of the base spare-cell layout passed
its clock, electrical and equivalence checks with the spare flops' clock pins
tied low. Both causes of error reach the ratio unit as the one flag that it
also writes to the error bit, so the change misses no cause. It adds no
register, and the new path from ``stage_error[4]`` passes one gate more than
the direct path to the error bit, which holds at FF with a slack of about
29 ps.

The spare survey (``make check-spares``) measures the ties, the spare flops
and the change's gate. It connects the nearest spare AND2 between the d2_pass
logic and ``out_result[3]`` in memory, with the QN of ``stage_error[4]`` on
its second input, and times the path before and after with placement
estimates on both sides. Its figures are given below. The setup and hold
figures after the edit are estimates, since the new wires are not routed.

==========================================================  ===============  ===============
Quantity                                                    Base             1.2 GHz grade
==========================================================  ===============  ===============
tie nets, inputs on each                                    31, 36           31, 36
spares of another cell than the plan's                      0                0
spare reach on the final layout, core (um)                  20.3             20.4
spare reach on the final layout, pass-through columns (um)  34.7             34.9
``spare_r0c1_and2_0`` to ``out_result[3]`` (um)             18.3             16.7
``spare_r0c1_and2_0`` to the d2_pass driver (um)            17.4             16.6
``spare_r0c1_and2_0`` to ``stage_error[4]`` (um)            11.3             10.0
``out_result[3]`` setup at SS, routed (ps)                  330.3            249.7
``out_result[3]`` setup at SS, estimated before, after      340.2, 276.0     244.6, 182.9
``out_result[3]`` hold at FF, estimated before, after       52.0, 53.0       53.4, 50.1
==========================================================  ===============  ===============

The survey fails its item when the gate misses setup or hold. It was seen to
fail on the grade at a period of 500 ps, with -150.1 ps after the edit.

The review read the tree before the pileup patches, the release 1.2 model
vectors and the document changes landed. E1 is addressed by
``eco/pileup/eco1_rtl.patch`` and ``eco1_tb.patch`` in the pileup series
(run r18, whose pileup bench passed all but the bound on runs), E2 by
``tests/cases/model_results_eco1.hex`` and the model's switch, and E3 by
the specification's section 3.5 and the interface. The pileup bench runs
the error-jet test first inside its pileup run, within the bound of 12 runs
(run r19). E5 and E6 are addressed by the specification's section 7.7,
which names the delay spares as the one exception to x1 and x2 and says how
they are taken, and gives the rows' use on the synthesized area and after
the scan swap in rows of their own. E4 and E7 are addressed by the spare
checks of release 1.3 (run r20): the chain items count taken spare flops,
and the floorplan check reports the free spares' reach beside that of all
spares.


3. The release 1.4 change
=========================

The tag enable of release 1.4 (ECF Tagger Tile Specification, section 13)
was reviewed before the metal change was made, by a reviewer who had no part
in it. The review read the change against the requirements, the register
map, the register bank and port, the ratio and result units, release 1.2's
metal change and its run records. No requirement was eased. The findings are
listed below with the fix now in the specification and the test or run that
covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - Six masks rest on a routing step that has failed before. Release
       1.2's first try held the router to M2 to M4 on the routed database,
       which routed 5,411 nets above the top layer anew and left 16,237
       violations (run r18). The stage that shipped deletes the wiring of
       each changed net and routes it again on M2 to M7, and it changed M5
       and V4 for four nets. This change touches more nets (a clock leaf,
       the reset and scan-enable nets, the address bits, the write data and
       enable, a scan net and the pass bits), so the same stage would change
       M5 again.
     - high
     - Every existing wire is held, and only the new connections are routed,
       on M2 to M4, and spliced into the layout. The step is tried first on
       release 1.2's change from its start layout, against that change's
       eight masks. Six masks is the aim, with M5 and above held. A
       connection that cannot be made under M5 is named with its reason,
       and the bound is then release 1.2's eight masks (specification,
       section 13.5).
     - Covered by run r22. The trial of release 1.2's change by the new
       stage changed 6 of 40 GDS layers (M2 to M4, V1 to V3) against that
       change's 8, and each of the four new layouts changed the same six.
       Sign-off's ``[frozen]`` check passed on M5 to M9 and V4 to V8 in all
       four configurations. No connection needed M5.
   * - T2
     - A spare flop on a gated clock leaf loses a write. The register bank
       sits beside the ratio unit, whose registers hang on leaves of a gated
       clock. With the flop on such a leaf and the tile idle, the gate is
       closed, so a write of ``CONTROL`` = 0, whose access valid lasts one
       cycle, gets no clock edge and is still acknowledged, and the tags
       keep passing. Scan shift opens every gate, so the shift tests do not
       show it.
     - high
     - The flop's clock pin joins a leaf net of the ungated ``clk`` tree
       that already clocks registers of ``u_regs``, never a gated leaf or a
       macro tap (specification, section 13.5).
     - Covered by the testbench's idle write and read-back in the
       ``control`` run (``+test=pileup`` in the pileup revision), which
       sign-off's gatesim passed on each metal-changed netlist, and by the
       ECO report, which names the flop's clock net, a leaf of the free
       ``clk`` tree beside ``u_regs`` in each layout, traced to the port
       through buffers only (run r22).
   * - T3
     - A read-back wired to the D pin of the core read-data register
       bypasses its load enable. After a read of ``STATUS`` with an even
       queue count, bit 0 of that register is 0. When the next request
       addresses 0x05, the netlist loads 1 in the cycles before the core's
       access valid, where the RTL holds 0. Equivalence fails register by
       register, and the crossing check sees the held request address reach
       the register without its qualification.
     - medium
     - The read-back term passes under the access valid, as the read data
       of every other register do, so the read-data register loads only
       when the core performs an access, and ``reg_rdata`` changes only at
       a read's acknowledge (specification, sections 13.2 and 13.5).
     - Covered by sign-off's equiv and crossings checks, which passed on
       each new layout, and by the testbench's read of 0x05 after a
       ``STATUS`` read that leaves bit 0 at 0 (run r22). The pileup
       revision's read-back enters a product term of read bit 0, ahead of
       the register's own hold.
   * - T4
     - Gating the result register changes a stalled result. A result with
       d2_pass 1 waits with ``result_valid`` high and ``result_ready`` low.
       A write of ``CONTROL`` = 0 is performed, and with the gate at the D
       pin of ``u_result.out_data_q`` the next edge drops
       ``result_data[3]`` while the result is still offered.
     - medium
     - The pass bits are gated where the ratio unit registers its result
       word (``u_ratio.out_result``), after release 1.2's gate, never in
       ``u_result.out_data_q``. The specification bounds the results
       transferred after the write's ``reg_ack`` that keep the old setting
       (ECF Tagger Tile Interface, section 10).
     - Covered by the testbench's write while a result is stalled, which
       checks that the offered result stays constant, and by its count of
       old-setting results after ``reg_ack`` (exactly 4 where the bound is
       reached), on the RTL and in gatesim on each new layout (run r22).
   * - T5
     - Reading ``CONTROL`` after a register-port reset does not identify
       the part. Software writes ``CONTROL`` = 0 and then resets the
       register port alone, which leaves the core as it was. A probe of
       0x05 reads 0, and the part is taken for an earlier one.
     - low
     - Software identifies the part by reading ``CONTROL`` after a reset of
       the core (ECF Tagger Tile Interface, section 5).
     - Covered by the testbench's cases of each reset alone with
       ``CONTROL`` at 0, on the RTL and in gatesim on each new layout (run
       r22), and by the integration notes (section 15.2).
   * - T6
     - A second reading, independent of the change, of the specification's
       section 13 and its sentence in 3.5, the interface's sections 4, 5,
       9.2, 9.3 and 10, the integration notes' section 15 and both RTL
       patches, against the requirements and the plan's section 13. The
       address decode, the reset in each domain, the stored and read-back
       bits, the read-back's qualification, the place of the gate, the
       unchanged fields, timing, counters and stream, the bound after
       ``reg_ack``, the identification rule and the released sources were
       checked. The bound of four follows from the RTL, because every result
       not yet transferred holds one of the four result credits, and
       ``reg_ack`` comes at least two ``reg_clk`` cycles after the write
       edge (a two-register synchronizer, then the ``reg_ack`` register).
       Specification 13.3 states it once with this derivation. The RTL has
       no fault and agrees with the requirements and the plan. The findings
       are listed below.

       a. The testbench in both changed copies is the released one, and it
          fails on the changed RTL. Its ``regs`` test reads 00000001 at 0x05
          where it expects 0. After its write of 0 there, later results
          come with d2_pass 0 where the model gives 1. The base copy gives
          36 errors and the pileup copy 21. The same test passes on both
          released copies.
       b. Integration notes 15.3 gives the bound of four and the rule for
          ``result_ready`` held high a second time. Its rule lacks the
          condition on the clocks that specification 13.3 gives.
       c. Specification 13.2 says that the core read-data register changes
          only in a cycle in which the core performs a read. Its load enable
          is the access valid, which is high for a write as well. After a
          read of ``STATUS``, a write of ``CONTROL`` loads 00000001 into
          ``u_reg_port.read_data_q``. ``reg_rdata`` stays 0, so no port
          shows it. T3's fix has the same words.
       d. Specification 13.3 says that a write reaches every jet in ratio
          stages 1 to 4 at the write edge. A jet held in stage 4 in the
          write cycle is registered at the write edge and keeps the old
          setting. A write of 0 in a cycle with ``stage_valid[4]`` high gave
          result 6202c008, with d2_pass 1.
       e. Specification 13.3 says that a write acknowledged across a core
          reset leaves ``TAG_ENABLE`` at 1. When ``rst_n`` falls up to 5
          ``clk`` cycles after the write's access cycle, the reset clears
          the acknowledge level before ``reg_clk`` sees it. The write is
          then performed again after the reset, ``reg_ack`` comes about
          105 ns after the pin fell, and ``CONTROL`` reads 0 (the second
          outcome of interface 9.2). With the pin falling 10 or more cycles
          later, ``CONTROL`` reads 1.
       f. Interface 10 says that a result transferred before ``reg_req``
          rises carries the old setting. A write of 0 is made with four
          passing results held, and ``result_ready`` rises after its
          ``reg_ack``. The four results transferred before the ``reg_req``
          of a following write of 1 carry d2_pass 1, not the 0 that this
          write replaces. The bin-edge row has the same words.
       g. Interface 10 gives no number for the bound and refers to
          specification 13.3, although the interface is to be complete
          enough to verify from.
       h. Outside this change, specification 3.6 and interface 8 still say
          that a pileup jet with error set gets its c2_pass like any other.
          The RTL has cleared it since release 1.2, as specification 3.5
          says. The results table's c2_pass row lacks "(from 1.2)".
     - medium for a, low for b to h
     - Not fixed by the reading itself. a was closed by the bench patches
       (``eco/eco2/tb.patch``, ``eco/pileup/eco2_tb.patch``), and b to h by
       a correction of the specification, the interface and the
       integration notes that followed. For a, the new configurations' bench failed
       until a bench patch with the tests of T2 to T5 is applied to both
       copies. For b, the rule should stand in one place only. The clock
       condition of 13.3 is safe but more than needed. The request takes at
       least three ``clk`` edges from the rise of ``reg_req`` to the write
       edge, and with ``result_ready`` high a held result leaves at each of
       them. A run at a 6.25 ns ``clk`` (1.6 times ``reg_clk``) left no old
       result after ``reg_ack``. For c, "a read" should read "an access". For
       d, the sentence should name stages 1 to 3 in the write cycle. For e,
       both outcomes of interface 9.2 should be given. For f, "a setting from
       before the write" is exact. For g, the three rules of 13.3 belong in
       interface 10, with the derivation left in the specification. For h,
       both sentences apply to releases 1.0 and 1.1 only.
     - Simulations outside the repository, not kept, of both changed copies
       beside both released copies. One random stream with register traffic,
       a register-port reset, a core reset and a ``result_ready`` pattern ran
       on each. With ``CONTROL`` at 1 every beat, result, counter read and
       the pass-through match the released copy, apart from reads of 0x05 (1
       against 0). With ``CONTROL`` at 0 only pass bits differ, each from 1
       to 0, in 20 base and 24 pileup results (four of them with c2_pass).
       With four results held and ``result_ready`` low until after
       ``reg_ack``, exactly four old results followed ``reg_ack`` and the
       offered result stayed constant. 1,280 results under 1,600 writes at
       random times each carried the setting held when its word was
       registered. 0x05 read 1 after a core reset and after both resets, 0
       after a write of 0xFFFFFFFE, 1 after 0xFFFFFFFF, and 0 after a write
       of 0 followed by a register-port reset alone. Writes of 0 to every
       other address left it. A write made while the ratio unit's clock gate
       was closed took effect. No release 1.4 commit touches ``rtl/``,
       ``tb/`` or the released patches. The released copies equal a fresh
       application, and both patches apply without offset or fuzz. The
       released bench's ``regs`` test ran on all four copies (finding a).

The RTL patches of both revisions (``eco/eco2/rtl.patch`` and
``eco/pileup/eco2_rtl.patch``) keep the fixes of T3 and T4 in the RTL: the
read-back is an arm of the read multiplexer, and the gate is an input of the
pass bits in the ratio unit's last stage. The metal changes keep them in the
netlists, where sign-off's equivalence proved each layout equal to its
changed RTL synthesized again (run r22).


4. Release 2.0: clock gates and power
=====================================

Release 2.0 (ECF Tagger Tile Specification, section 14) lays out both
revisions anew with clock gates on the registers that hold their value over
many cycles, to cut the cells' power by at least 8%. Its plan was reviewed
against the requirements and against release 1.4's measured power by unit
and register group, its setup slack at SS and its hold at FF. No
requirement was eased. The findings are listed below with the fix now in
the specification and the test or run that covers each one. The covering
runs are those of the release, release run e of run r24 (a clean clone of commit 94bc5e9), and every row
is closed by them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A gate on the result unit's held state with ``out_data_q`` in its
       group would take ``~out_valid_q | result_ready`` as its enable. In
       release 1.4, ``result_ready`` reaches ``out_data_q/D`` with +44.9 ps
       of setup slack at SS in the base revision and +57.4 ps in the grade.
       A gate's enable needs about 60 ps of setup at SS, where a scan
       flop's D needs 25 to 35 ps, and the gate is clocked 25 to 45 ps
       ahead of its registers, so the enable path fails setup.
     - high
     - Every enable is formed from registers inside the tile, never from
       an input port. The output register, its valid flag, the pointers
       and the transfer pulse stay on the ungated ``clk``, and only the
       waiting entries are gated, on the ratio unit's result valid
       (specification, section 14.2).
     - Sign-off's slack check at SS in ``func``, clock-gating checks
       included, on ``ecf_tile-v2`` and ``ecf_tile_fast-v2``. Closed:
       +21.1 ps and +20.1 ps at SS, the gates' enable checks included.
   * - P2
     - The first target, 10% below release 1.4's cells' power, was not
       derived, and it cannot be met. The cells leak 0.011 mW at TT and
       the hold buffers draw 0.045 mW, so threshold flavours, hold-buffer
       sizing and operand isolation cannot move the figure. The groups that
       can be gated hold about 1.7 mW of register clock power, and at their
       duty on the workload gating saves about 1.6 mW in the base, against
       the 1.85 mW that 10% needs.
     - high
     - The target is 8% below the release 1.4 layout of the same revision
       and grade (specification, section 14.6). A table built group by
       group from a power estimate of the first gated netlist must show it
       within reach before the layouts are judged.
     - The group table of run r23, and sign-off's power figure of each new
       layout against release 1.4's. Closed: 2.19 to 2.92 mW estimated
       against 1.48 to 1.80 mW needed, and 10.6 to 16.4% measured.
   * - P3
     - The plan's saving takes the pair unit's register file and the whole
       register bank at the power of registers clocked in every cycle with
       still data. The pair unit's gate already closes outside its active
       phase, so the file's 416 flops draw 0.90 uW each against 1.17 to
       1.28 uW for such a register, and 96 of the bank's 178 flops are
       counters that step on every jet and every result. The saving is
       overstated.
     - medium
     - The file is gated entry by entry on its load valid under
       ``pair_clk``, the counters get gates of their own, and the figures
       of each group are restated from the measured power of release 1.4
       (run r23).
     - The power of the pair file's registers in the power tables of the
       new layouts. Closed: 0.034 uW a register in ``ecf_tile-v2``
       against 0.913 uW in release 1.4 (run r23, section 3).
   * - P4
     - A smaller hold margin saves nothing and puts hold at risk. Release
       1.4 meets hold at FF by +2.5 to +7.6 ps. The new gates add 25 to
       45 ps of skew where gated and ungated leaves meet (the store to the
       pair unit's register file, the sequencer to the result unit, and the
       scan chains across them in ``shift``), while all hold buffers draw
       0.24% of the cells' power.
     - medium
     - The hold margins of release 1.4 are kept (specification, section
       14.5).
     - Sign-off's hold at FF in both modes on all four new layouts, and the
       hold-buffer count, under 2,000. Closed: +1.6, +10.2, +6.4 and
       +9.5 ps, with 812, 744, 768 and 782 hold cells. The base layout's
       +1.6 ps is thinner than release 1.4's +3.5 ps.
   * - P5
     - A gated register bank leaves no leaf for a later register. With every
       leaf of ``u_regs`` behind the bank's gate or a counter's, a metal
       change that adds a register at 0x06 would clock its spare flop from
       a gated leaf. A write made while the tile is idle then gets no clock
       edge, ``reg_ack`` still rises, and the write is lost. Shift tests
       open every gate and do not show it.
     - medium
     - The bank's gate opens on every write that the core performs, with no
       address decode, and one leaf of the ungated ``clk`` tree beside the
       register bank is kept for two spare flops (specification, sections
       14.2 and 14.3).
     - The spare survey's kept-leaf item, which names that leaf and traces
       it to the ``clk`` port through buffers only, and its fault case
       (``make spare-leaf-fault``), in which the leaf is put behind a gate
       and the item must fail. Closed: the item passes on all four
       layouts (six buffers from ``clk`` in the base layout), and the
       fault case fails it on ``u_regs.u_bank_gate.u_icg`` in CI.
   * - P6
     - A second reading, independent of the change, of both RTL patches
       (``eco/v2/rtl.patch``, ``eco/pileup/v2_rtl.patch``) and section 14
       of the specification, against the requirements and the plan. No
       gated register was found to change with its gate closed, nothing
       else moved onto a gated clock, and the RTL has no fault. Seven text
       faults of section 14 and one fault of the flow were found (section
       4.1).
     - low
     - The text faults (4.1, f to l) are corrected in section 14 of the
       specification. The flow's macro clock leads after the tree (4.1, m)
       are left open with two proposed fixes.
     - Simulations, netlist and layout traces outside the repository, not
       kept (section 4.1). Item m stays open until the flow or the rule is
       changed and the release run is made.


4.1 Reading of the gate patches
-------------------------------

The reading covered both RTL patches, section 14 of the specification with
the sections that it rests on (6, 7.7, 8, 12 and 13), the ECF Tagger Tile
Interface, this review and the flow of release 2.0 at commit 001adc6
(``flow/spare_clock.tcl``, ``flow/downsize.tcl``, ``flow/cts.tcl``,
``flow/route_detail.tcl``, ``flow/eco.tcl`` and the Makefile's settings of
the four layouts). Both patches apply to fresh copies of their series
without offset or fuzz, and the copies equal those that ``make v2-source``
and ``make pileup-v2-source`` make. Every branch of every ``always_ff`` that
a new gated clock drives was read against its gate's enable.

The runs below were made on those copies outside the repository and are
not kept.

- The testbench's twelve tests, and ``cut_traffic`` as a thirteenth in the
  pileup revision, pass on both gated copies. So do the four-state reset
  check from its three starts and the lane gate checker's workload and two
  random runs.
- Each gated copy and release 1.4's copy of its revision ran the same tests,
  with random seeds 1 to 4, and every port was recorded at every edge of
  ``clk`` and ``reg_clk``. The records are identical in all 14 base and 15
  pileup runs.
- In an ungated copy of each revision, in which every new gate passes its
  clock, a bound assertion required each group to hold its value across
  every edge at which its gate's enable was low. It held in 16 base and 17
  pileup runs, over more than 380,000 such edges for each single gate and
  1.9 million for the file entries. Seven mutants of the enables were each
  caught: the queue without ``close_valid``, the jet header without its
  bypass terms, the context without ``pair_e2_valid``, the bank with an
  address decode that leaves out ``CONTROL``, the error counts without
  ``stray_beat``, entry 15 never enabled, and the waiting entries enabled
  only with the queue empty (caught by a random run, not by the workload).
- In both synthesized netlists (``build/v2/flow/1_synth.v``,
  ``build/pileup_v2/flow/1_synth.v``) the registers behind each new gate
  were counted from the gate's output net and compared with release 1.4's
  netlists register by register. The fan-in of every gate's enable was
  traced back to registers.
- In the four routed layouts the gates' places, the spare flops' clock,
  data and scan pins and the size and tree stages' logs were read, and the
  spare survey was run on the base and pileup layouts.

The findings are listed below. Items a to e are questions that the reading
answers, f to l are faults of the text of section 14, now corrected, and m
is a fault of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 12 32

   * - Item
     - Finding
     - Severity
     - Fault of
     - Fix, or answer
   * - a
     - Does every enable cover every condition in which a register of its
       group can change?
     - none
     - nothing
     - Yes. Each enable is the OR of the load conditions of every branch
       that its clock drives, with ``rst``, and the bank's and the counts'
       enables are wider than their loads (every write, and the saturated
       error counts). The bound assertion and its mutants above confirm it.
   * - b
     - Was anything else moved onto a gated clock?
     - none
     - nothing
     - No. Against release 1.4's netlists exactly 1,451 (base) and 1,655
       (pileup) registers changed their clock, all in the groups and counts
       of section 14.2, and the pair unit's gate keeps its other 642 and
       654. The 416 file registers, renamed by the patch, are counted in
       the file entries' groups. The result unit's output register, flag,
       pointers and ``sent`` stay on ``clk``.
   * - c
     - Does any enable come from an input port?
     - none
     - nothing
     - No. Every enable's fan-in ends at registers. The bank's gate alone
       reads a register of another domain, ``u_reg_port.request_write``,
       which is held from the request to its acknowledge and passes only
       under the synchronized request level, as it did into the bank's
       load enables in release 1.4. Sign-off's crossing report of
       ``ecf_tile-v2`` lists that path under the existing qualified entry. All 24 gates take ``scan_en`` at
       their test enable.
   * - d
     - Is the function exactly release 1.4's?
     - none
     - nothing
     - Yes, at every port and edge in every run above.
   * - e
     - Does each gate stand beside its group?
     - none
     - nothing
     - Yes. In the four layouts every new gate lies in its unit's band,
       within 17.1 um of its group's centre. The store queue's gate is the
       farthest, since its 464 registers span the north band.
   * - f
     - Section 14.2 names the jet header's group as the header of the jet
       being loaded. It loads when the load ends (``pop``) and holds the
       header of the jet in the pair unit's file until the next pop.
     - low
     - text
     - Corrected.
   * - g
     - Sections 6.1 and 13.2 still put the store, the sequencer, the result
       queue, the register bank and ``TAG_ENABLE`` on the ungated ``clk``,
       and section 14 did not say which release they describe.
     - low
     - text
     - Section 14.2 says that those sentences describe the releases up to
       1.4.
   * - h
     - Section 14.3 says that the tree builder gives the two spare flops a
       leaf of the ungated tree. In all four layouts the two flops sit on
       two different ungated leaves, which also clock the register port's
       read-data registers, with leaf drivers 6.4 to 23.2 um from the centre
       of the bank's registers in the layouts surveyed. The survey traces
       both to the ``clk`` port through six buffers.
     - low
     - text
     - Corrected: a leaf is kept for each of the two flops, and the survey
       checks each flop's leaf.
   * - i
     - Section 14.4 says that the ungated tree drives every gate's clock
       pin. The 16 gates of the pair file take ``pair_clk``, the pair unit's
       gated clock, so the file passes two gates in series.
     - low
     - text
     - Corrected.
   * - j
     - Section 14.4 says that the macro taps are made as in section 6.2,
       whose taps aim at 60 ps. The four layouts set ``CLOCK_MACRO_LEAD`` to
       65 ps.
     - low
     - text
     - Corrected: the taps aim at 65 ps, and the 60 +- 10 ps rule stands.
   * - k
     - Section 14.5 describes the size stage as downsizing alone. Its power
       recovery also made 241, 322 and 280 cells larger in the base, base
       grade and pileup layouts, and took the pileup layout's worst setup
       slack from 11.0 to 20.0 ps. In the pileup grade the result would
       have ended at 19.9 ps, under the 20 ps margin, was taken back, and
       no cell was resized.
     - low
     - text
     - Corrected: the stage can also make cells larger, and a result that
       leaves the worst slack under the margin is taken back.
   * - l
     - Section 14.7 says that the four layouts' measured figures are given
       in the README and in run r23. Neither holds them yet, and r23 gives
       the estimate. The figures of a record run stand in the table of the
       runs.
     - low
     - text
     - Corrected to say where the figures stand until the release run.
   * - m
     - The macro clock leads after the tree reach 70.7 ps (base), 70.3 ps
       (pileup) and 72.0 ps (pileup grade), outside the 60 +- 10 ps at SS
       that sections 6.2 and 14.4 require once the tree is built, because
       the taps aim at 65 ps. The routed leads lie within 50.3 to 68.8 ps in
       all four layouts (ECO step report).
     - low
     - flow
     - Open. Either the taps aim near 63 ps, so that the tree keeps the
       window, or section 14.4 holds the window on the routed leads, as the
       grade's figures do in section 12.3. A lead above the window takes
       setup time from the paths into the macros, which sign-off's slack
       check at SS covers.

Not checked: the 25 to 45 ps by which the gated trees lag the ungated one,
the power and leakage targets, and the rebuild of release 1.4's ten
layouts, whose settings the reading found unchanged but which were not
built again. The late groups of section 14.4 were read in the tree stage's
logs. In ``ecf_tile-v2`` every group was left, 11 to 21 ps before the core's
mean, since one buffer takes each more than 10 ps after it. In the other
layouts ``u_result.out_*`` was moved (``head_q`` as well in the base
grade), and the rest were left 11 to 16 ps early, so the registers that
capture ``result_ready`` stand at two arrivals. Sign-off's slack check of
P1 covers both.
