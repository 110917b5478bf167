Run r14: make signoff again from an empty build folder
======================================================

Run r13's build folder was lost with the machine it ran on, before eco1's
release run and eco2's final steps ended (runs/r13_release_build.rst).
Run r14 is ``make signoff`` from an empty build folder at commit 089b685,
with the same flow, repair stage and late changes as r13 (the commits after
9827628 change only the run records and the README). It runs on a machine
of the same size (15 cores, 48 GiB) under Debian 13. Times, keys and peak
memory are in ``build/signoff_times.txt``; this record copies them.

The views are written one corner a session (``make views`` runs
scripts/views.tcl once for ``slow`` and once for ``fast``, each loading
only that corner's Liberty), so the fast view carries the fast corner's
delays.

Steps and times
---------------

Started 15:10 UTC.
