Run 031: the release run of 2.1.1
=================================

``signoff run signoff/rha_1250_chains.toml --release -j 10`` ran on run 030's
build, in a folder of its own, with the committed rows, from 09:39 to 09:49
UTC on 2026-12-27::

    signoff --release exit 0 wall 550 s start 2026-12-27T09:39:35Z end 2026-12-27T09:48:45Z
    SIGNOFF PASS rha_1250_chains: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the layout's figures with the 17 committed rows of
``rha_1250_chains`` and found them equal. The grade's sources carried the
assertion patch of run 029, and the figures are release 2.1's: setup
+68.3 ps at func SS, hold +1.5 ps at FF, 624 records/us and 81.0 mW.
