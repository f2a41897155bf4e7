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
