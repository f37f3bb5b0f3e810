.. ----------------------------------------------------------------------------
.. part_place1.rst : first partition placement
.. ----------------------------------------------------------------------------

=============================
Partition Placement, Run 1
=============================

.. sectnum::
   :suffix: .

Run
===

The partition went through the project's flow to detailed placement on the
working-tree RTL of about 05:00 UTC, before the partition RTL was first
committed, at four threads. A second run to global placement, the stage that
CI reaches, used the working-tree RTL of about 06:37 UTC at eight threads
and took 15 minutes 22 seconds. Neither run is tied to a commit, so their
figures are trial figures. Slack is from ideal clocks and placement
parasitics at SS, with the register files by their typical-only view.

Results
=======

The figures of the two runs are given in the following table.

===========================  ===================  ===================
Figure                       Run 1 (05:00 RTL)    CI run (06:37 RTL)
===========================  ===================  ===================
Synthesized cells            90,757               69,727
Die (um)                     133.0 x 191.8        124.0 x 178.7
Utilization                  56.0% (placed)       54.3% (global)
SLVT share                   22.6%                20.1%
Scan chains                  8 of 1343 to 1344    8 of 1476 to 1477
Setup WNS func (ps)          -444.7               not run
Setup WNS shift (ps)         +500.1               not run
Hold WNS (ps)                -5.9                 not run
===========================  ===================  ===================

The tool's own lines for run 1 are in excerpts/part_place1_modes.txt and
those of the CI run in excerpts/part_ci_flow.txt. The placed layout is
pictures/lsu_part_place1.png.

Diagnosis
=========

The worst path runs from a store queue register in the pack unit through one
store converter (u_pack/g_convert[1].g_component[1].u_convert) into the
gathered write register, 1,287 ps against 865 ps required. The conversion
(clamp, scale by 255 or 65,535, round half to even, FP32 to FP16) does not
fit one cycle after the component select. The other failing groups are the
unpack units (about -415 ps), the macro read issue through the BIST collar
multiplexer (about -510 ps) and the 32 by 7-bit product stage of address
generation (about -440 ps), from the partition author's rough synthesis.

Fix
===

The conversions are split into two pipeline stages in the store path, the
BIST bundle is registered in front of the macros, and the multiplier is
pipelined. Run 2 records the result.

Unchecked
=========

No clock tree, routing or extraction was run. Hold was read before the
clock tree. The keep-out check was skipped at global placement, because
cells are not yet on row sites there.
