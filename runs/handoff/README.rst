Hand-off of the release build
=============================

The files here are copies of what ``make handoff`` wrote for run R22: ``manifest.txt`` (size and SHA-256 of every
view), and for each level the GDS listing (``LEVEL_gds.txt``), the check of the standalone SDC files against the
project's constraints (``LEVEL_sdc.txt``) and the check of the timing views (``LEVEL_liberty.txt``). They are
rewritten by ``make handoff``; the views themselves are not committed.
