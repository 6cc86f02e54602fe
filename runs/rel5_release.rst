REL5: release 5.0
=================

Release 5.0 is the layout of run W6, signed off at two speed grades. Its
release bars were run on W6's build from the same clone brought to commit
66e9e57, whose changes from e9a443d are records, documents, own scripts,
ECO 2's files and ``runs/signoff.csv`` renewed by W6; the sign-off runs
read none of the design's sources differently::

    signoff run signoff/wcp.toml --release --out build/rel5-100
    signoff run signoff/wcp125.toml --release --out build/rel5-125

A first pair of runs, side by side with release 5.1's release runs, the
ECO's own checks and a CI run on a machine loaded to about 60, failed the
gatesim check at both grades: the gate-level run of the stall test gave no
verdict within its 20 minutes (W6 had passed it, 24 of 24). Those runs
were stopped, and the pair was started again once release 5.1's runs had
ended. The 125 MHz run of the second pair stopped at its start with an
error of the command while emptying its folder, the two runs having started
within a second of each other, and was started again 13 minutes after the
100 MHz run.

Result: SIGNOFF PASS for ``wcp`` and for ``wcp125``, 30 checks each, frozen,
rebuilt, levels and faults not applicable. In each the record check
compared all 16 recorded figures with W6's, the goals held (rates, die
area, power 45.42 and 55.51 mW), gatesim passed 24 of 24, and the lock check
passed beside the locked bench. The second pair took 25 and 26 minutes.

As in the earlier releases, the release runs' DRC left out the kit's extra
rules (the command does so above 10,000 cells); W6 ran them on the same
GDS in both configurations and passed. At a release the coverage and
mutant bars count the bench alone: 99.5% of lines, 97.7% of branches, 29
of 30 mutants and 19 of 20 in control logic at both grades, the survivors
the same as release 4.0's.
