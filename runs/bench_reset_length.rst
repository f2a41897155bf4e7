Bench resets at their minimum length
====================================

The top-level bench released both resets 8 ``clk`` cycles after asserting
them. That is the core reset's minimum but one cycle short of the register
reset's (4 ``clk_reg`` cycles, 9 of ``clk`` because a core reset can
stretch one of them). The bench now releases ``rst_n`` after 8 cycles and
``reg_rst_n`` after 9, each counted from its own assertion.

The bench's old response check compared ``s_axil_bvalid`` with the state of
its own master. When the next write was already being issued as the reset
ended, a stray write response passed as that write's answer. A monitor now
counts the handshakes at the AXI ports on every ``clk_reg`` edge, drops
every count while ``reg_rst_n`` is low, and fails on a response with nothing
outstanding.

The three reset runs each gained eight iterations in which a context write's
``TBL_CMD`` handshake is taken on a ``clk_reg`` edge and the reset (core,
register or both) is asserted in cycle 0 (the cycle ending on that edge) to
cycle 3. Each iteration checks from the ports that the reset fell in the
cycle intended.

A scratch copy of the bench with ``reg_rst_n`` released after 8 cycles
fails ``both_reset``, in the old iterations at every second offset and in
the new ones in cycles 1 and 3::

    ERROR at 1256.5 ns, cycle 1257: s_axil_bvalid (resp 2) with no write outstanding at the ports
    ERROR at 6266.5 ns, cycle 6267: s_axil_bvalid (resp 0) with no write outstanding at the ports
    BENCH FAIL: 11 errors in run both_reset

======================================  =====================  =====================
``reg_rst_n`` length                    8 ``clk`` cycles       9 ``clk`` cycles
======================================  =====================  =====================
``core_reset``                          pass                   pass
``reg_reset``                           pass                   pass
``both_reset``                          fail, 11 errors        pass
all 12 runs (B4)                        not run                12 of 12 pass
``signoff --only lock,design,bench``    not run                PASS, 15 of 15 bench
======================================  =====================  =====================

A second scratch copy that asserts the reset one cycle late fails
``reg_reset`` on the cycle check::

    ERROR at 15019.1 ns, cycle 15019: reset placed in cycle 1 of the TBL_CMD handshake, not 0

The bench's master cannot take a response while ``reg_rst_n`` is low, so
the check that a register reset leaves a table write unanswered or answered
OKAY was shown to fail only by a third scratch copy that sets the last
iteration's answer to SLVERR::

    ERROR at 17209.0 ns, cycle 17209: table write around a register reset answered 2

Mutants, coverage and gate-level simulation were not run on this bench.
