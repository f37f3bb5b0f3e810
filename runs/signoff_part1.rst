.. ----------------------------------------------------------------------------
.. signoff_part1.rst : first sign-off run of the routed partition
.. ----------------------------------------------------------------------------

==============================
Partition Sign-off, Run 1
==============================

.. sectnum::
   :suffix: .

Run
===

The routed partition of run part-route-1b (commit 2ce3d95, RTL of commit
fcdf73b) went through signoff run signoff/lsu_part.toml at six threads,
every check and every mode, with --record.

Results
=======

@@SIGNOFF_RESULTS@@
