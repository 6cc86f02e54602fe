REL51: release 5.1
==================

Release 5.1 is the layout of run E3, release 5.0 with ECO 2. Its release
bars were run on E3's build from the same clone brought to commit f4032c6,
whose changes from 781329f are records, documents, the four-state reset
check's file lookup and ``runs/signoff.csv`` with E3's rows; the sign-off
runs read none of the design's sources differently. Both ran side by side,
each into its own folder::

    signoff run signoff/wcp_eco2.toml --release --out build/rel51-100
    signoff run signoff/wcp125_eco2.toml --release --out build/rel51-125

Result: SIGNOFF PASS for ``wcp-eco2`` and for ``wcp125-eco2``, 31 checks
each (rebuilt, levels and faults not applicable): the frozen check against
release 5.0's final DEF (base layers, ports, pins, pin order, outline
unchanged), the goals (0 cells added, moved and removed, 2 nets rerouted,
power 45.42 and 55.52 mW), and the record check, which compared all 16
recorded figures of each with E3's rows. The runs took about 70 minutes on
a machine that also ran release 5.0's first release attempt, the ECO's own
checks again and a CI run.

As in the earlier releases, the release runs' DRC left out the kit's extra
rules (the command does so above 10,000 cells); E3 ran them on the same GDS
in both configurations and passed. At a release the coverage and mutant
bars count the bench alone: 99.5% of lines, 97.7% of branches, 29 of 30
mutants and 19 of 20 in control logic at both grades, the survivors the
same as release 4.0's.
