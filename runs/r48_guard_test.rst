..
   -----------------------------------------------------------------------------
   r48_guard_test.rst : the layouts of releases 1.0 to 1.3 beside release 1.4
   -----------------------------------------------------------------------------

=====================================================================
r48: the layouts of releases 1.0 to 1.3 beside release 1.4
=====================================================================

Run r48 held the layouts of releases 1.0 to 1.3 to the DEFs of their runs at
commit 6c195fb, with ``make guard-test`` in a clone whose build folder held
the layouts of the clean clone of run r42 (commit 24e479d, whose DEFs equal
those of runs r17, r19, r29, r34, r37 and r41). Every committed file was
dated before that build, and a stage was redone where the content of one
of its inputs had changed since 24e479d:

* ``flow/spare/place_spares.tcl`` (the spare count may be recorded instead
  of stopping), read by the 1.3 base's placement: the base was redone from
  its placement, and 1.3 after it.
* ``scripts/splice_wiring.py`` (an optional list of dropped nets), read by
  the route stages of the 2.1 and 1.3 ECOs: both were redone.
* ``scripts/eco_design.py`` writes the descriptions of the patched copies.
  Those it writes at 6c195fb for 1.1, 2.0, 1.2 and 1.3 are byte for byte
  those in the build (``cmp``), so no netlist was redone for it.

``make -n --trace`` named exactly those stages before the run, which took
921 s on four threads::

    guard-test: PASS, 11 DEFs of releases 1.0, 1.1, 1.2, 1.3, 1.3-base, 2.0, 2.1 equal to their runs

Every rebuilt DEF, and the intermediate DEFs of the base and of both ECOs,
equal the files they replaced. ``make test-guard-test``, with one wire
point of 1.3's final DEF moved by one database unit, failed as it must.
Afterwards ``make -q`` on the 11 DEFs returned 0.

Not checked: the rebuilt GDS of the 1.3 base against the one before, and
the bench copies of 1.1 and 1.2 in that build, which predate the
late-trigger bench and which no layout reads.
