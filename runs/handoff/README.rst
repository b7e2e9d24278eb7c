Hand-off of revision 1.3
========================

The files here are copies of what ``make handoff`` wrote on the closing build of revision 1.3 (runs R32 and R33,
commit 24a74b5, a build split into five steps in one fresh clone, with no uninterrupted ``make signoff`` at that
commit): ``manifest.txt`` (size, SHA-256 and revision of every view), and for each level the GDS listing
(``LEVEL_gds.txt``), the check of the standalone SDC files against the project's constraints (``LEVEL_sdc.txt``) and
the check of the timing views (``LEVEL_liberty.txt``). They are rewritten by ``make handoff``, and the views
themselves are not committed.

The target took 185 s and wrote 34 files of 437 MB. Both levels are handed off from the layouts of revision 1.3.
Each level's SPEF is handed off once, as ``LEVEL_rcx_patterns.spef``, because the kit has one extraction corner.
The SDC check passes in all six runs of each level, and every port keeps the slack that the project's SDC gives it
(port loss 0.00 ps in every run): the written budgets take off each output's clock reconvergence credit
(``doc/integration.rst``, section Constraints). On revision 1.1 the same check reported losses of up to 43.6 ps at
the top and 29.2 ps in the partition. The SDC files are those of 833 ps.

Revisions 1.2, 1.1 and 1.0 hand off from their own commits, 8fae1fa, 0b298d2 and 480162d.
