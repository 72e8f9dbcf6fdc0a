R5 and R6: two clean builds that repeat R4 byte for byte
========================================================

R5 and R6 are each ``make -j2 signoff THREADS=12 SIGNOFF_THREADS=3`` in a
fresh clone with an empty ``build/``: R5 at ``9b281f9`` (the fix stage with
its second pin-balance round), R6 at ``6cf32ff`` (the tree stage's
mirroring in a session of its own, below). Both ran from synthesis to the
last own check without a stop, and both came out with R4's databases.
No RTL or constraint changed after R4.

R5
--

R5 ran from 06:51 to 08:47 (1 h 56 min wall clock, exit status 0)::

    SIGNOFF PASS ec_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ec_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Compared with ``cmp`` against R4's build folder:

- The partition's ``12_cts.odb`` and ``16_final.odb`` and its Liberty
  views are equal to R4's (and so to R1's to R3's).
- The top's ``11_detail.odb`` to ``16_final.odb`` are equal to R4's,
  ``15_fix.odb`` included. Its tree stage mirrored 3,985 instances, as in
  R4 (R4b: 3,986). The top's GDS differs from R4's in 213 records, all of
  them BGNLIB and BGNSTR, the stream's date fields.
- The fix stage's second pin-balance round found the four partition pins
  within 2.0 ps of their mean after the first round and changed nothing
  (``0 partition pins more than 2.0 ps off their mean after the first
  round`` in ``reports/fix.rpt``); every other line of that report equals
  R4's.
- ``make flat`` (part of the own checks) wrote a summary equal to R4's,
  line for line, and ``make port-slack`` the same table as
  ``runs/r4_port_slack.rst``.

So R5 signs off the fix stage with its second round on R4's databases;
it does not show that the round holds where the first round misses, which
only R4c2 (on R4b's database, ``runs/r4_clean_run.rst``) has tried.

Mirroring in a session of its own
---------------------------------

R4b's tree stage had mirrored one of two stacked delay buffers on
``pll_ref_clk`` the other way from R4's (``runs/r4_clean_run.rst``). To
find where the choice is made, the tree stage was run on R4's
``11_detail.odb`` in a scratch copy with the database written just before
``optimize_mirroring`` and just after it (12 threads, as in the build):

- In that session the mirroring put ``delaybuf_4_pll_ref_clk`` N and
  ``delaybuf_5_pll_ref_clk`` FN, a third outcome beside R4's (FN, N) and
  R4b's (FN, FN), with 3,985 instances mirrored as in R4.
- The same ``optimize_mirroring`` run in a new session on the database
  written before it chose R4's (FN, N) in 16 of 16 sessions, and at the
  partition the same 8,559 orientations as the tree stage's own session.
- Setting the orientations that the new session chose on the instances
  with ``setLocationOrient`` gave a database equal byte for byte to the
  one that the new session wrote itself, at both levels.

The mirroring thus depends on the state of the session that has built the
tree and repaired timing, not on the database alone; OpenROAD's source
was not read, so the cause inside the tool is not known. ``6cf32ff`` makes
the tree stage write its database ahead of mirroring, mirror it in a
session of its own (``flow/scripts/mirror.tcl``) and set the orientations
that session lists, by name; it fails if an instance is missing or the
counts differ. Run on R4's ``11_detail.odb`` databases in the scratch
copy, both levels' ``12_cts.odb`` came out equal to R4's. The same commit
makes the top floorplan's hash carry the content of the partition views
that the top reads (its LEF and the three Liberty views) in place of the
partition's stage hash, so that a partition rerun with equal views leaves
the top as it is.

R6
--

R6 ran from 08:26 to 10:46 (2 h 20 min wall clock, exit status 0); the
partition's views were done at 08:55, the top's at 09:38, and from 09:40
the release runs below shared the machine with R6's sign-off of the top::

    SIGNOFF PASS ec_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ec_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Compared with ``cmp`` against R4's build folder:

- Both levels' databases, from ``1_synth`` on and ``16_final.odb``
  included, are equal to R4's; the tree stage logged ``mirroring: 8559
  instances`` at the partition and ``3985`` at the top, set from the
  session of their own.
- The views are equal to R4's (LEF, Liberty at SS, TT and FF, netlist); the
  SPEF differ only in their ``*DATE`` line, and the GDS only in their date
  fields.
- The sign-off reports (``report.json``) of both levels give the same
  figures as R4's; they differ only in the checks' run times, the bench's
  simulation time, the build folder's path and the GDS checksums.
- ``make flat`` wrote a summary equal to R4's, line for line
  (``runs/r6_worst_paths.rst``, generated from R6's reports, differs from
  ``runs/r4_worst_paths.rst`` only in its title), and ``make port-slack``
  the table of ``runs/r4_port_slack.rst``.
- ``make pll-evidence`` and ``make pll-evidence-fault`` were run in R6's
  clone after the build: every report in ``build/pll_evidence/`` is equal
  to R4's, and the bad inputs failed as they should.
- ``make picture`` drew ``runs/ec_partition.png`` and
  ``runs/ec_cluster.png`` from R6's databases and merged GDS equal byte for
  byte to the committed pictures (drawn from R4's).

After R6, the top's tree stage at ``6cf32ff`` was run twice more on R6's
``11_detail.odb``, side by side at 12 threads each (so on a loaded machine,
with other thread timings than R6's): both ``12_cts.odb`` came out equal to
R6's. With the scratch run on R4's database and R6 itself, the stage has
now given the same database four times out of four at the top.

R6's figures are therefore R4's (``runs/r4_clean_run.rst``,
``runs/release_1_2.rst``). Release 1.3 is made on R6
(``runs/release_1_3.rst``).

One fault of the flow was found in R6's clone: ``make flat`` wrote its
excerpt by default over the committed ``runs/f2_worst_paths.rst`` (run F2's
record), so a clean ``make signoff`` left the checkout modified. The
default now goes to ``build/flat/worst_paths.rst``, and a committed record
is written by naming it (``FLAT_EXCERPT``, ``FLAT_RUN_NAME``). The file was
restored from the repository in R6's clone.
