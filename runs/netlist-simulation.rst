RTL and its Yosys netlist disagreed
===================================

The first mutant run (``signoff run --only mutants``) stopped before drawing a mutant: with no
mutant on, every testbench run failed on the RTL as the sign-off's Yosys reads it, while the same
runs passed in Verilator on the source.

::

    error run: with no mutant on, run test=workload of lanai_dbf_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL: 2896 errors, after: ERROR dbk mismatch: case workload picture 0
    CTU (row 0, column 0) unit (i 1, j 0) beat 3: luma lane 4 got 0x2ff expected 0x2f3

Diagnosis. We replaced one module at a time by its Yosys netlist (``read_slang``, ``proc``,
``flatten``, ``write_verilog``) in the testbench build. ``lanai_copy``, ``lanai_edge_param`` and
``lanai_window`` passed, ``lanai_input`` failed. A trace of its ports in both builds parted first
at ``edge_row``, the eight edge words of a block row: only word 0 was ever written. The RTL wrote
it with a variable-offset part-select, ``edge_row[16*edge_block +: 16] <= ...``. Yosys turns that
into a shift by a negative amount and prints it as an indexed part-select with a negative offset,
which Verilator reads as all zeros.

Fix. The write became seven constant slices in a generate loop, each enabled by its block index.
With that, the netlist of ``lanai_input`` and the whole flattened top pass the pictures run. The
rule now stands for all RTL: no variable-offset part-select writes.

Not checked yet: whether the synthesis tool's own netlist had the same fault. Equivalence of the synthesized
netlist with the RTL is the check that would show it.
