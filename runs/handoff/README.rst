Hand-off of revision 1.1
========================

The files here are copies of what ``make handoff`` wrote on the closing build of revision 1.1 (run R24, commit
0b298d2, a fresh clone with an empty build folder): ``manifest.txt`` (size, SHA-256 and revision of every view),
and for each level the GDS listing (``LEVEL_gds.txt``), the check of the standalone SDC files against the project's
constraints (``LEVEL_sdc.txt``) and the check of the timing views (``LEVEL_liberty.txt``). They are rewritten by
``make handoff``, and the views themselves are not committed.

The target took 143 s and wrote 34 files of 444 MB. The top (``operand_store``) is handed off from the ECO's
layout of revision 1.1 and the partition (``bank_partition``) from its release-1.0 layout, which revision 1.1 does
not change; the manifest names the revision of each file. Each level's SPEF is handed off once, as
``LEVEL_rcx_patterns.spef``, because the kit has one extraction corner. The SDC check passes in all six runs of each
level. The resolved port budgets cost ports up to 43.6 ps of setup slack at TT and 40.7 ps at SS against the
project's SDC at the top, and up to 15.3 ps in the partition.

``make handoff HANDOFF_TOP=base`` writes release 1.0's hand-off again. On a rebuild of commit 480162d it gave the
views of run R22 file for file, with each level's SPEF once under the extraction corner's name and the two GDS
files differing only in the date that they hold.
