.. ----------------------------------------------------------------------------
.. top_place3.rst : top placement runs 3 to 6, arbiter and scan_en
.. ----------------------------------------------------------------------------

==============================
Top Placement, Runs 3 to 6
==============================

.. sectnum::
   :suffix: .

Runs
====

Four placements of the top went through the project's flow to detailed
placement (make top-place, then make top-modes) at three or four threads,
with the partitions by the views of a placed partition, rebuilt before
these runs. Each took 19 to 27 minutes. Slack is from ideal clocks and
placement parasitics at SS with OCV, with the descriptor cache and store
buffer macros by their typical-only views and 10% derates on them. The runs
are listed in the following table.

===  =======  ==============================================================================
Run  Commit   Change
===  =======  ==============================================================================
3    2401781  Arbiter, registered AHB outputs, descriptor decode register, TAP scan_en
              branch, timing-driven global placement
4    6364e5e  scan_en gets the shift budget in the flow's mode, setup repair after resize
5    3e0c154  No arbiter skid entry, every TAP scan_en load on the branch, scan inputs of
              the partitions at two core periods. Stopped in repair (ODB-0372)
6    bbdc678  scan_en bound at the register port and TAP as at the core, TAP branch of
              31 loads open to repair
===  =======  ==============================================================================

Results
=======

The slack of each mode is given in the following table, against run 2
(commit e315af9). Each run is reported with the constraints of its own
commit.

==============================  ===========  ===========  ===========  ===========
Figure                          Run 2        Run 3        Run 4        Run 6
==============================  ===========  ===========  ===========  ===========
Setup WNS func, bist (ps)       -635.6       -90.8        -68.3        -3.0
Setup TNS func, bist (ps)       -88,561.9    -2,864.7     -123.1       -5.9
Setup WNS capture (ps)          -635.6       -90.8        -68.3        -3.0
Setup WNS shift (ps)            -694.5       +294.9       +211.1       +244.5
Hold WNS (ps)                   +1.3         +4.8         +4.5         +4.6
Synthesized cells               29,837       32,426       32,426       31,324
==============================  ===========  ===========  ===========  ===========

The tool's lines are in excerpts/top_place3_modes.txt. Run 5 stopped in
setup repair and has no figures. In run 6 the worst paths run from the
west byte lanes of l1r_data to the return registers of partition 3 and of
the descriptor fill (-3.0 ps at l1r_data[28]). Of the 176 endpoints within
30 ps, all but four lie on that path; the others are three copies of the
intake's skid select and one partition request ready. The placed design
has 12.4% SLVT cells (scripts/slvt_share.py).

Diagnosis
=========

The L1 request multiplexer no longer fails. Each group of neighbouring
request pins (two byte lanes, or half of the control fields) keeps its own
copy of the arbiter state and picks its select from it, so no flip-flop
steers all 345 bits, and l1q_ready reaches only the copies' next state and
the port's clock gate. A held request moves to the port in the cycle after
it is held, as before, so the round trip of a request and the bench's
cycles per wave are unchanged. A trial with the select registered a cycle
ahead gave 4.04 cycles per 32-bit wave, because the rows then wait one
cycle longer for their sectors. The descriptor memory now feeds one decode
register, and the four command copies load from it a cycle later while the
next lookup goes ahead. The AHB outputs come from flip-flops that are
decided a cycle ahead, so the test-mode reset bypass no longer reaches a
port.

Shift failed because scan_en reached the TAP's falling-edge TDO flip-flop at
the end of a chain of about 40 buffers. Repair buffers the net of about
10,000 loads for slew alone, as one chain, and the far partition's scan_en
pin was reached 4.5 ns after the pin. The flow's own mode timed scan_en at
one core period to every load, which no tree meets, so its misses (-4.08 ns
in run 3) took the timing-driven placer's weights from the functional
paths. The TAP's scan multiplexers now hang on a scan_en branch of their own
(31 loads, FLW-0933), and in the flow's mode scan_en has seven core periods,
which is the budget that shift gives a rising-edge load.

With the weights on the functional paths and setup repair after resize,
run 4 left the partitions' scan inputs failing (-68.3 ps). The scan_in pins
stand on the east edge, about 0.5 mm from partition 0, and the view of the
partition times scan_in like a data input. scan_en is held at 0 in every
at-speed mode, so the partitions sample scan_in in shift alone, and these
paths now have two core periods. On run 4's database the constraints of
run 6 read -0.3 ps in func. In runs 4 and 5 the placer's worst slack in
the flow's mode stayed at about -1.1 ns, from scan_en to the register
port's and the TAP's flip-flops under the one-period crossing bounds, so
scan_en keeps its seven periods to those clocks too. Run 5 stopped when
setup repair tried to rebuffer the TAP branch, which was held from repair
(ODB-0372), so the branch is now open to repair and serves only the scan
multiplexers.

Unchecked
=========

No clock tree, routing or extraction was run, and hold is read before the
clock tree. The return path from the L1 pins to the partitions' return
registers has no margin at placement and depends on setup repair, so it is
the first to watch after the clock tree. The top's scan chains are still not stitched. The partition
views come from a placed partition, so all figures are estimates.
