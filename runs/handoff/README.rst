Hand-off of revision 1.4
========================

The files here are copies of what ``make handoff`` wrote on the closing build of revision 1.4 (run R35, commit
d88da19, one uninterrupted ``make signoff`` in a fresh clone): ``manifest.txt`` (size, SHA-256 and revision of every
view), and for each level the GDS listing (``LEVEL_gds.txt``), the check of the standalone SDC files against the
project's constraints (``LEVEL_sdc.txt``), the check of the timing views (``LEVEL_liberty.txt``) and the spare table
(``LEVEL_spares.rst``). They are rewritten by ``make handoff``, and the views themselves are not committed.

The target took 162 s and wrote 36 files of 466 MB. Both levels are handed off from the layouts of revision 1.4.
Each level's SPEF is handed off once, as ``LEVEL_rcx_patterns.spef``, because the kit has one extraction corner.
The SDC check passes in all six runs of each level, and every port keeps the slack that the project's SDC gives it
(port loss 0.00 ps in every run). The SDC files are those of 833 ps.

The spare tables ``LEVEL_spares.rst`` (*Spare cells of bank_partition* and *Spare cells of operand_store*) were
first written by ``make spare-tables`` on the work build of run R34, whose layouts are those of the closing build
(the same DEF checksums), and ``make handoff`` wrote them again unchanged. They list every spare cluster with its box, centre and
nets, its cells with their masters and places, and at the top the placed partition copies and the 16 revision bit
cells with the cell that drives each bit. The layouts give 20 clusters in the partition and 59 at the top, and
the revision field reads 0x02. The table fails, and writes nothing, on a cluster that lacks a cell of the cluster
list, on a tie or gated clock net that is not its cluster's, and on a revision bit driven by both cells of its
pair or by neither. It was seen to fail on a copy of the partition's DEF with ``spare_c005_nand0`` renamed and on
a copy of the top's DEF with a load added to the open ``u_high`` cell of bit 3.

Revisions 1.3, 1.2, 1.1 and 1.0 hand off from their own commits, 24a74b5, 8fae1fa, 0b298d2 and 480162d.
