ECO changes
===========

Each metal-only ECO has its change script ``NAME.tcl`` and its sign-off
goals ``NAME.toml`` here, run by ``make eco ECO=NAME``. The document
"Metal-only ECOs", section The change script, describes what a script may
call. No ECO is open on release 6.0 yet. ECO 2's change, whose RTL fix is
in ``rtl/``, is kept as the test case ``tests/cases/eco_row_error``.
