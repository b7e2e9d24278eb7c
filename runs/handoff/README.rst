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

The spare tables ``LEVEL_spares.rst`` (*Spare cells of bank_partition* and *Spare cells of operand_store*) are
of revision 1.4, from the final layouts of its work build (run R34, commit 88ee3f3), and were written by
``make spare-tables``, which ``make handoff`` also runs. They list every spare cluster with its box, centre and
nets, its cells with their masters and places, and at the top the placed partition copies and the 16 revision bit
cells with the cell that drives each bit. The work build gives 20 clusters in the partition and 59 at the top, and
the revision field reads 0x02. The table fails, and writes nothing, on a cluster that lacks a cell of the cluster
list, on a tie or gated clock net that is not its cluster's, and on a revision bit driven by both cells of its
pair or by neither. It was seen to fail on a copy of the partition's DEF with ``spare_c005_nand0`` renamed and on
a copy of the top's DEF with a load added to the open ``u_high`` cell of bit 3.

Revisions 1.2, 1.1 and 1.0 hand off from their own commits, 8fae1fa, 0b298d2 and 480162d.
