Whole sign-off run of the batch-end layout
==========================================

``make signoff`` was started at commit 7c6c914 at 20:29:32 from an empty build folder. Synthesis and
the layout flow rebuilt the routed design in 12 min 0 s, to 20:41:32; its routed DEF has the SHA-256
4f45f8a493911aba76ebc1753cb18e988532bd7a316574526e9a2c355978dd03, the same as a clone of the layout
built before. ``make route-gate`` reads the flow's figures on it: 233,658 cells and 20 macros, setup
+7.9 ps at SS, hold +27.9 / +12.1 ps at SS / FF in both modes, no router violation, unconnected
supply, unrouted net or illegal macro, and no gcell edge over its tracks after global routing.

The sign-off run of that ``make signoff`` was killed for memory after its mutant check, at about
20:50, while a CI run from a clean checkout and the own checks of the clone ran beside it. ``make
signoff`` went on with every own check and the tests of those checks on the same build, which all
passed (20:41 to 21:22): scan shift on 32 chains of 1,598 to 1,599 flops with none differing, memory
BIST done after 2,564 cycles with ``mbist_fail`` 0 and the stuck bit found, sorter latency 10 cycles,
the spill cases, SLVT 21.03% and clock-gated flops 99.89%, power at idle 3.9% and quarter load 32.2%
of 109.3 mW, IR drop 2.07% and 2.39% at 1.25 times peak, the views within 0.80 ps of flat, and
nothing in the notch; every test of a check caught its fault.

``signoff run signoff/sra.toml -j 12 --out build/signoff/sra --record`` was then started again
alone, at 21:25:22, on the tree of commit 3ce718d, which differs from 7c6c914 only in documents and
``scripts/unit_sizes.py``. When this record was written its first eleven checks had passed (lock,
size, design, bench, placement, structure, grid, coverage, crossings, equiv, mutants) and the run
went on.
