Release 1.2 record
==================

Release 1.2 adds 176 spare modules to the release 1.1 layout (*Poolet-RXE specification*, section Release 1.2).
It is not released yet: the record run of its configuration has passed, and the release run and ``make signoff``
from a clean clone of a release commit are open. This record says what has run.

Record run
----------

spare-whole-1 is ``signoff run signoff/poolet_rxe_spare.toml -j 8 --record`` on spare-3's layout at commit 9aa54a3,
run alone, in 61 minutes::

    SIGNOFF PASS poolet_rxe-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are the ``poolet_rxe-eco2`` rows of ``runs/signoff.csv`` (commit ea050c1), and the run is described in
``spare_runs.rst``.

Release run
-----------

rel-3 is ``signoff run signoff/poolet_rxe_spare.toml --release -j 8`` in a clean clone of ea050c1, with the build
folders of flow-17 and spare-3 copied in (their stamps are content sums, so make takes them as current). It is not
the release run that the plan asks for, which follows a ``make signoff`` in the same clone: it was started so that
the release bars are tried on this layout within the session. It had not ended when this session's work landed, after 76 minutes (the machine was also running ci-17): the 24 checks that had ended all passed, lock, placement, size, grid, design, structure, frozen, parasitics, electrical, equiv, slack, corners, crossings, lvs, coverage, macros, bench, power, rtl, ir, gatesim, drc and mutants among them; the timing-constraint, clock, routing, goals and record checks were still running.

1.0 and 1.1 still stand
-----------------------

``make release-checksums`` on flow-17 (``make final eco-final`` at a1c8e11) passes: the final DEF and netlist of 1.0
and of 1.1 have the sha256 sums in ``release_1_0.rst`` and ``release_1_1.rst``. Those sums were taken from this
rebuild. Its ECO stage report gives eco-2's slacks, cell count and SLVT share; flow-13's and eco-2's own files were
not at hand to compare byte for byte (whole-7 did that for the rebuild at 54c3e35, whose sources these are). ``make signoff`` now holds 1.0 and 1.1 to these sums rather than signing
them off again.

DRC draws
---------

spare-whole-1 drew 85 of 425 windows (seed 1). ``scripts/drc_module_windows.py`` places 10 modules wholly inside them
(m011 m034 m045 m053 m055 m088 m099 m100 m122 m142) and 67 partly. The other 99 modules were never drawn and are
unchecked by DRC; no further draw was run.

Not run
-------

``make signoff`` of the new target, its duration, and the release run after it. CI of this state is ci-17, which
passed in 34 minutes from a clean clone of d1b95f2 with an empty HOME (``runs.rst``).
