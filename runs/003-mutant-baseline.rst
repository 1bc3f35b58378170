Run 003: the mutant check's baseline failed on the netlist form of the RTL
==========================================================================

The first ``signoff run --only mutants`` could not start: with no mutant on,
every bench run failed on the RTL as Yosys writes it, while every run passed
on the RTL itself (bench 19 of 19). Lines from the failing run::

    BENCH FAIL at 593.301 ns: record 17 differs: got correlation id 23 bank 2 row 25
        physical 25 flags 0010 counts 0 1 0 0, expected ... flags 1110 counts 0 1 3 4

Fail captures lost the counts of rows 4k+1 to 4k+3 of a word. The cause was
the bank's count update, a variable indexed part-select on the left::

    updated_word[16*update_index +: 16] = new_count;

Yosys writes it as a mask and a select with a negative offset, and Verilator
5.046 applies that select without the offset, so the new count was lost in
that form. A 12-line test showed it, and swapping the bank's RTL back into
the Yosys form made the failing runs pass.

Fix: the update writes each 16-bit field through a constant slice and a
select, the same logic (proved equal for the bank). Results after the fix:

=========================  ================  ===========
Check                      Before            After
=========================  ================  ===========
bench on the RTL           19/19             19/19
baseline, netlist form     every run fails   11/11 pass
mutants, all modules       not run           26 of 30
mutants, control logic     not run           19 of 20
coverage                   not run           pass
=========================  ================  ===========

A project lint check now rejects a variable part-select on the left in the
RTL. Five mutants survive and get better tests in the bench (lane 3 overflow
count, queue data bit 93, the empty-queue bypass latency, the core clock mux
in test mode).
