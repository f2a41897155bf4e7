First mutant runs
==========  =====================  =======================
level       all modules (bar 85%)  control logic (bar 70%)
==========  =====================  =======================
ebr_bank    19 of 30 (63%)         12 of 20 (60%)
ebr_top     22 of 30 (73%)         met (at least 14 of 20)
==========  =====================  =======================

Some of the survivors, as the tool printed them::

    survivor 10 (all): rtl/ebr_bank.v:534: d_scrub_skip stuck at 0
    survivor 13 (all): rtl/ebr_bank_decide.v:71: u_decide.static_entry[3] stuck at 1 in '~static_entry[w]'
    survivor 2 (all): rtl/ebr_bank_decide.v:168: u_decide.age[11] inverted in 'age[w] + 4'd1'
    survivor 21 (all): rtl/ebr_root_gate.v:33: 'idle_count != 0' stuck at 0
    survivor 14 (all): rtl/ebr_regs_response_buffer.v:30: bit 4 of the value after 'end else if (load) begin' stuck at 0

They showed that the bench never read back ages after aging, never aged a
static entry, never counted skipped scrubs, never compared the data of a
read that had waited in the AXI read buffer's spare entry, and never
accessed a partition as the first thing after a long idle period. The bench
was extended in those directions; the result is in the table of runs. No
RTL was changed for a mutant.
