Workload run on the final netlist in four states
================================================

The main testbench compared beats, sums and read data with ``!=``, which is false when one side
holds X, so a four-state run passed unknown data. It now compares with ``!==`` and fails on an
unknown control output (``rec_ready``, ``src_ready``, ``edge_ready``, ``dbk_valid``,
``sse_valid``, ``ahb_hreadyout``, ``ahb_hresp``) and on a ``STATUS`` read with unknown bits.

We ran the whole ``+test=workload`` run (the 4x2 picture, 8 CTUs, every stream offered every
cycle) once on the final netlist of the base layout (``6_final.v``) in the four-state simulator.
Every register, latch and macro word starts unknown and nothing is initialised. The kit's RVT
cell models are used, with copies renamed for the LVT and SLVT cells (``tb/netlist_checks.py
cells``), the macro and clock gate models of ``tb/models``, and no cell timing::

    python3 tb/netlist_checks.py cells $FLOW_HOME/platforms/asap7/verilog/stdcell tb/models CELLS
    tools/simulate sim -nospecify --threads 3 --build-threads 3 --top lanai_dbf_tb rtl/lanai_pkg.sv \
      CELLS/cells_L.v CELLS/cells_SL.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v \
      $FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v tb/models/*.v 6_final.v tb/lanai_dbf_tb.sv \
      +test=workload +period_ns=0.709

The run passed in 3.5 s of wall time (9.7 s of CPU on three threads)::

    workload: 8 CTUs, first item accepted at cycle 195, last sums at cycle 5626
    FIGURE ctu_cycles 679
    FIGURE sse_latency 6
    4488 dbk beats, 24 sum beats, 0 errors
    BENCH PASS

The figures equal those of the RTL in Verilator. The run was repeated with the testbench of commit
c64e5c7, which also works out slot 0's sums from the beats and prints the port signature: it passed
in 3.3 s with 0 errors and signature ``60813f3d``, the RTL's value for this run. To see that the comparison now catches unknown
data, the same run was repeated on a copy of the netlist with the chip enables of the ten 256x128
macros tied low (``tb/netlist_checks.py netlist-fault no-read``), once with the new testbench and
once with the one before the change:

===================  ===================================  ======================================
netlist              testbench with ``!=``                testbench with ``!==``
===================  ===================================  ======================================
final                not run                              ``BENCH PASS``, 0 errors
chip enables low     ``BENCH PASS``, 0 errors             ``BENCH FAIL: 4444 errors``, the first
                                                          at CTU (0, 0) unit (0, 0) beat 2,
                                                          chroma lanes 2 and 3 unknown
===================  ===================================  ======================================

Not run on the netlist in four states: the other eleven testbench runs, and any run with cell
timing. The data inputs are driven with case data from the first cycle, so an unknown input is
not part of this run.
