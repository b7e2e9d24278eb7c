Hand-off of release 1.0
=======================

The files here are copies of what ``make handoff HANDOFF_TOP=base`` wrote for release 1.0 on a rebuild of commit
480162d, the build of runs R21 and R22: ``manifest.txt`` (size, SHA-256 and revision of every view), and for each
level the GDS listing (``LEVEL_gds.txt``), the check of the standalone SDC files against the project's constraints
(``LEVEL_sdc.txt``) and the check of the timing views (``LEVEL_liberty.txt``). They are rewritten by ``make
handoff``, and the views themselves are not committed.

The target took 204 s and wrote 34 files of 462 MB, and ``make handoff-faults`` then showed every check failing on
its bad input. Each view is the same file as in the hand-off of run R22, with two exceptions. Each level's SPEF is
handed off once, as ``LEVEL_rcx_patterns.spef``, where R22 gave the same file under the name of each corner. The
two GDS files hold the date on which they were written, so their checksums differ, but their listings are the
same as R22's shape for shape. The three reports of each level equal those of R22.
