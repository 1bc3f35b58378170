Run 028: the release run of 2.1
===============================

``signoff run signoff/rha_1250_chains.toml --release -j 10`` ran on run 027's
build, with the rows that run 027 recorded, from 00:21 to 00:40 UTC on
2026-12-27, while run 027's hand-off SDC read-back finished beside it::

    signoff --release exit 0 wall 1101 s start 2026-12-27T00:21:42Z end 2026-12-27T00:40:03Z
    SIGNOFF PASS rha_1250_chains: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the layout's figures with the committed rows and
found them equal, so all 30 judged checks passed with nothing open. The
figures are run 026's: setup +68.3 ps at func SS, hold +1.5 ps at FF, 624
records/us, 81.0 mW and 0.87% static drop.
