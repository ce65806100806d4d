Release 1.0
===========

Release 1.0 was run in the same clean checkout of a5788e1 as record 015, right after its
``make signoff SIGNOFF_FLAGS=--record``: the release run of the sign-off, then ``make handoff``.
Nothing was pending (the project has no ``signoff/pending``), and the record check now compared
the run's figures with the ``runs/signoff.csv`` just written::

    signoff run signoff/rcb.toml --release --out build/signoff/release

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 31 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rcb: 31 passed; not applicable: frozen, antenna, levels

``make handoff`` then found every view up to date and ran the view check again::

    PASS  lib FF fast  late clock to output of FF over SS, 0.50 to 0.54 over 5 groups (at most 0.8)
    HANDOFF CHECK PASS

The check passed 81 items. The hand-off constraints give the same worst setup and hold slack as
the project's own constraints in a plain STA session on the hand-off netlist and SPEF, to within
0.001 ps in every mode and corner. Against the sign-off, which extracts its own parasitics, the
same session reads up to 5.2 ps less setup slack and 0.6 ps more hold slack, and the check prints
those figures for information only:

=====  ======  ====================  ====================
mode   corner  setup, sign-off and   hold, sign-off and
               hand-off STA (ps)     hand-off STA (ps)
=====  ======  ====================  ====================
func   SS      74.548 and 69.350     29.947 and 30.370
func   FF      366.940 and 363.155   8.912 and 9.277
shift  SS      768.362 and 764.715   29.947 and 30.370
shift  FF      978.805 and 977.391   8.912 and 9.277
=====  ======  ====================  ====================

The commit that carries this record and the README of Release 1.0 is tagged ``v1.0``. Its
figures are those of a5788e1: the commits after it change documents and records only.

Not run: the release in a second, fresh checkout of the tagged commit, since its build inputs
equal those of a5788e1.
