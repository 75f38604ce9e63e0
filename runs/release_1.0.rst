Release 1.0
===========

The release runs (``signoff run --release``, which fail on any open item)
judged the databases of the closure run, one ``make -j3 signoff`` from a
clean checkout at commit ``d1b9dc8``, in that run's build folder. Each
compared its figures with ``runs/signoff.csv`` as the closure run recorded
them::

    SIGNOFF PASS nre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS nre_estimator: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS nre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's DRC deck ran on the windows that the sign-off tool draws, not the
whole die. Commits after ``d1b9dc8`` up to the release change documents,
the hand-off scripts and their committed views, CI's command and the
sign-off order of ``make signoff``, and no flow stage's inputs. The
release runs read the sign-off configuration of ``d1b9dc8``. The top's
``[[rebuilt]]`` entries came later, and ``signoff run --only rebuilt``
with them passed 2 of 2 on the hand-off built from the same databases.
