Release runs
============

After walker sign-off 7 and top sign-off 9, the release bars were run on the same clean checkout and build folder, at
commit 798ab8d (the layouts of 7ff7528 and f0d9b02, with the records and signoff/pending of that commit), each into a
folder of its own.

Walker
------

``signoff run signoff/jloc_walker.toml --release -j 8``: SIGNOFF PASS, 28 checks passed, the record check among them
(36 of 36 figures within their bounds of runs/signoff.csv).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1169 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS jloc_walker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
---

``signoff run signoff/jloc_top.toml --release -j 8`` was started after the walker's; its verdict is not recorded here
yet.

What the release does not cover
-------------------------------

The sign-off command judges neither the one-walker power share nor the other targets that the project measures itself,
so its release verdicts do not sign the design off: one walker busy stays at 45.8% of full load against 45%
(signoff/pending, runs record *Power: region gates and windows*).
