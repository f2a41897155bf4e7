Mutant survivors in the table engine and replica buffer
========================================================

The top's mutant check met its bars with four survivors, two of them in
control logic::

    survivor 1 (all): rtl/ebr_table_engine.v:230: bit 1 of a constant inverted in 'STATE_FINISH: begin', in the logic of u_table_engine.twake_repl (Yosys's $eq, pin B, bit 1 of 3)
    survivor 4 (all): rtl/ebr_req_xbar.v:120: u_req_xbar.g_entry[5].shifted[73] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 73 of 88)
    survivor 98 (control): rtl/ebr_table_engine.v:249: u_table_engine.accept stuck at 1 as the condition of 'if (accept) begin', in the logic of u_table_engine.request_index
    survivor 105 (control): rtl/ebr_replica_buffer.v:69: u_replica_buffer.bypass stuck at 0 in '!bypass', in the logic of u_replica_buffer.entry

Survivors 1 and 4 are the two that remain in the record "Mutant survivors
in the root gates", and nothing has changed for them. Survivor 1 only
moves the closing of the replication gate one or two cycles earlier after
a list request, and ``make bench`` catches it on the RTL names. Survivor 4
only sets a bit in a queue entry whose valid flag loads 0 on the same edge.

Survivor 98
-----------

With the mutant the table engine loads ``request_index`` in every cycle,
not only when it takes a request. While a request is outstanding the AXI
write readies stay low, so ``TBL_INDEX`` can change only when a register
reset clears it, and the request must still complete in the core
(interface, Table requests across a reset). The clear comes at the
earliest on the fourth ``clk_reg`` edge after ``reg_rst_n`` falls, two
edges after the latest ``TBL_CMD`` write that can still start a request.
The mutant's index follows one cycle later, on the edge where an FDB
request is copied by the request crossbar and a list request by the port
register of ``ebr_repl``, so both still take the old index. Only a context
write can wait longer, because the context SRAM serves the classifier
first and a table write also waits while an accepted header has not read
its context. The ``reg_reset`` run wrote only the FDB, so every run passed
on the ports. ``make bench`` did catch it, through the gate input and
table-hold checks, which read the RTL names.

The ``reg_reset`` run gained eight iterations after its 28 FDB writes.
Each starts the busy traffic of bank 1 first, sends a context write to
the spare session 1900 20 to 40 cycles later and asserts the register
reset 0 to 3 cycles after the ``TBL_CMD`` handshake. The word read back
from session 1900 must be the new one. The bound on dropped learns still
counts three for each FDB write only. No RTL was changed.

On a copy of the RTL with the mutant made by hand, and a bench built
without the RTL-name defines as the mutant check builds it, all eight
context writes went to session 0::

    ERROR at 12852.0 ns, cycle 12852: table write (answer 4) around a reset was not done: 000000000000000000000000009f4942, not 000000000000000000000000019f4942

A probe on that copy saw each of them held 4 to 6 cycles at the context
SRAM. The bench of the commit before passes on the same copy.

Survivor 105
------------

The mutant also writes a replica that bypasses the buffer into the slot at
``write_pointer``. A bypass needs ``count`` to be 0, so that slot holds no
replica. The write pointer does not move, and the next replica that is
queued is written into the same slot. A read needs ``count`` above 0, so
the slot is never read in between, and no output changes. The mutant is
equivalent, and no test can catch it.

Results
-------

Hand-made copies, bench built without the RTL-name defines (all 12 runs),
and with them (``make bench``):

========  ===========================================  ===========================================
survivor  bench without the defines                    ``make bench``
========  ===========================================  ===========================================
1         12 of 12 pass (``EBR_GATE_CHECKS`` alone:    12 of 12 fail: replication gate not woken
          ``flood`` and ``workload`` pass)             while a table request to it is outstanding
4         12 of 12 pass                                12 of 12 pass
98        ``reg_reset`` fails (before: passes)         ``reg_reset`` fails
105       12 of 12 pass                                12 of 12 pass
========  ===========================================  ===========================================

``signoff run signoff/ebr_top.toml --only mutants`` (M8)::

    PASS  mutants      2 of 2 items passed, 908 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

=========  ========================  =========================
run        all modules (bar 85%)     control logic (bar 70%)
=========  ========================  =========================
before     28 of 30                  18 of 20
M8         28 of 30 (93.3%)          19 of 20 (95.0%)
=========  ========================  =========================

The figures before are counted from the survivors listed above. Survivor
98 is caught in ``reg_reset``. On the real RTL all 12 runs pass, in
``make bench`` and in ``signoff run --only lock,design,bench``, and the
coverage check passes with them (lines 99.8%, branches 99.7%). Not run:
gatesim, whose synthesized and final netlists were not built.

Survivor 102 of the bank
------------------------

The bank's check at 8a48989 (M11) left one control survivor::

    102,control,survived,,"rtl/ebr_bank_pending.v:230: u_pending.write_entry[3] stuck at 0 as the condition of 'if (write_entry[c]) begin', in the logic of u_pending.entry_way"

With the mutant the last entry of the pending-write buffer of ``u_bank0``
keeps the way that it started with, while its set and data still load.
The mutant runs start every flop at all ones, so that way is 3. An aging
step or a table write is issued only when the whole buffer is free, and it
then gives way ``n`` entry ``n``. No learn was ever decided with three
writes pending, so in every run the last entry was loaded for way 3 alone.
A probe on the RTL, not committed, counted 88 such loads in ``fdb`` and 130
in ``ecc``, and none for another way in any run.

The ``fdb`` run gained a segment for each way of each bank. Headers whose
lookup and learn fall on one set hold the bank's queue, because each
request waits a cycle behind the other, and the learn writes nothing
because it refreshes an entry of age 0. Four headers with new source
stations queue behind them, and their learns issue in four consecutive
cycles, so the fourth is decided into the last entry. That learn inserts
into the way under test, the only invalid way of a set whose three other
ways hold stations. The residents and the new key are looked up directly
behind the burst and again after the drain, the four learned keys must be
in the model's ways with no learn dropped, and the set is read back. The
probe saw the last entry of every bank loaded once for each of ways 0, 1
and 2 in the new segment. The list of runs is unchanged, and no RTL was
changed.

The mutant's own command (``mutants/runs/102.log.cmd``) with the new
bench fails at the first burst, whose last learn goes to way 0. The
resident of way 3 (session 1255) floods, since the new key has taken its
way::

    ERROR at 262127.0 ns, cycle 262127: descriptor 0 of header baebb392: got handle baebb392 session 50 vlan 910 kind 1 last 0, expected handle baebb392 session 1255 vlan 910 kind 0 last 1

On a copy of the RTL with the mutant made by hand in every bank, the
``fdb`` run of 8a48989 passes from all ones and fails from all
zeros and from random values. The new ``fdb`` run fails from all three.

``signoff run signoff/ebr_bank.toml --only mutants -j 2`` (M12)::

    PASS  mutants      2 of 2 items passed, 332 s

=========  ========================  =========================
run        all modules (bar 85%)     control logic (bar 70%)
=========  ========================  =========================
M11        30 of 30 (100%)           19 of 20 (95.0%)
M12        30 of 30 (100%)           20 of 20 (100%)
=========  ========================  =========================

Both runs drew the same 50 mutants. M11 took 309 s and M12 332 s. The
``fdb`` run grew from 261,798 to 307,168 cycles and takes about 3 s. All
12 runs pass in ``make bench`` (6.7 s of runs) and in ``signoff run
--only bench`` of ``ebr_bank``, ``ebr_repl`` and ``ebr_top`` (15 of 15
items each). The bank's coverage check passes as before (lines 99.3%,
branches 98.4%). Not run: the top's and the replication partition's
mutant checks, and gatesim, on the new bench.
