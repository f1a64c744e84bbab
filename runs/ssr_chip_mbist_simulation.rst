ssr_chip MBIST simulation
=========================

The chip bench's ``mbist`` runs, on the RTL and on the routed netlist, from the whole sign-off of release 1.0:
``make signoff THREADS=8 RELEASE=1`` on a clean checkout of commit ``4627b0c`` (run ``release_4627b0c`` in
``runs.csv``). A third simulation, ``make mbist-kit-sram`` at commit ``8df5782``, repeats the run on the RTL with the
kit's SRAM models.

What a run does
---------------

Each run drives the chip through its pins alone (*Testbench of ssr_chip*, Runs). It starts MBIST over SPI by
writing 1 to ``MBIST_CONTROL`` with ``CONTROL`` bits 4:0 set, checks that a format command and table access are
refused meanwhile, waits for the MBIST interrupt and reads ``MBIST_STATUS`` over SPI. That clean run must end with
done set and all ten fail bits (12:3) clear. After a refused start during a record and one without the soft resets,
a second MBIST runs with one stuck cell planted in the named macro from that session on, and ``MBIST_STATUS`` must
then show that macro's fail bit alone. The run prints ``FIGURE mbist_cycles`` (core cycles from the end of the
start frame to the interrupt) and, after each MBIST, the status word with the macros that its fail bits name.

=========================================================  =================  =======================
Run                                                        Planted fault      Expected fail bits
=========================================================  =================  =======================
``+test=mbist +macro_fault=u_state1 ...``                  state macro        ``u_state1`` (bit 8)
                                                           ``u_state1``, row
                                                           700, bit 37 stuck
                                                           at 1
``+test=mbist +macro_fault=u_pbuf1a ...``                  page buffer        ``u_pbuf1a`` (bit 11)
                                                           ``u_pbuf1a``, row
                                                           300, bit 5 stuck
                                                           at 0
=========================================================  =================  =======================

Simulator, delays and models
----------------------------

* Sign-off's ``bench`` check runs both on the RTL, and its ``gatesim`` check on the routed top's netlist
  (``final``) and on the synthesized one, each from all ones and from three random starts. Both use Verilator
  5.046 as the sign-off command builds it, with zero delay: the kit's cells are modelled from their Liberty
  functions without timing, and no SDF is read. In the netlist runs the three copies of ``ftl_ctrl`` are their RTL
  (the partition's netlist is simulated by its own bench in the partition's sign-off), and the pads are plain
  wires.
* The SRAM macros are the bench's behavioural models ``tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv`` and
  ``tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv``, written for this project from the macros' ports, which plant the
  stuck cell. They read and write in one cycle with no access time.
* ``make mbist-kit-sram`` runs the ``u_state1`` run on the RTL in the project's simulator (``tools/README.rst``),
  zero delay, twice: with the bench's models and with the kit's own Verilog models of the two macros, whose
  functional core is behavioural too. The kit's models cannot plant a fault.

The cycle counts below rest on behavioural SRAM models and zero-delay simulation, so they are estimates.

Results
-------

=======================  ======  ==================  ======================  ==========================  ==========
Netlist and run          Starts  Clean run, cycles   Clean run,              Planted-fault run,          Verdict
                                 (estimate)          ``MBIST_STATUS``        ``MBIST_STATUS``, macros
=======================  ======  ==================  ======================  ==========================  ==========
RTL, ``u_state1``        1       10,249              ``00000002``, none      ``00000102``, ``u_state1``  BENCH PASS
RTL, ``u_pbuf1a``        1       10,249              ``00000002``, none      ``00000802``, ``u_pbuf1a``  BENCH PASS
Routed, ``u_state1``     4       10,249 in each      ``00000002``, none      ``00000102``, ``u_state1``  BENCH PASS
Routed, ``u_pbuf1a``     4       10,249 in each      ``00000002``, none      ``00000802``, ``u_pbuf1a``  BENCH PASS
=======================  ======  ==================  ======================  ==========================  ==========

The synthesized netlist's eight runs also end with ``BENCH PASS``. All ten macros pass the clean run in each, and
each planted fault is reported on its own macro alone. The goal of at most 40,000 cycles is met with a margin of
about four times.

Excerpt of the routed netlist's ``u_state1`` run from all ones (``gatesim/final``)::

    ssr_chip_tb.dut.u_u_state1.u_macro.unnamedblk2: row 700 bit 37 stuck at 1 from MBIST session 2
    FIGURE mbist_cycles 10249
    MBIST_STATUS 00000002 after the clean run: 10249 cycles, failing macros none
    MBIST_STATUS 00000102 after the run with a fault planted in u_state1: 10249 cycles, failing macros u_state1
    BENCH PASS
    - Verilator: $finish at 1ms; walltime 4.946 s; speed 263.090 us/s

and of its ``u_pbuf1a`` run from the first random start::

    ssr_chip_tb.dut.u_u_pbuf1a.u_macro.unnamedblk2: row 300 bit 5 stuck at 0 from MBIST session 2
    FIGURE mbist_cycles 10249
    MBIST_STATUS 00000002 after the clean run: 10249 cycles, failing macros none
    MBIST_STATUS 00000802 after the run with a fault planted in u_pbuf1a: 10249 cycles, failing macros u_pbuf1a
    BENCH PASS

The kit's SRAM models
---------------------

``make mbist-kit-sram`` at ``8df5782`` (RTL unchanged since its freeze at ``e6ee40f``)::

    build/mbist_kit/bench:
    FIGURE mbist_cycles 10250
    MBIST_STATUS 00000002 after the clean run: 10250 cycles, failing macros none
    MBIST_STATUS 00000102 after the run with a fault planted in u_state1: 10250 cycles, failing macros u_state1
    build/mbist_kit/kit:
    FIGURE mbist_cycles 10250
    MBIST_STATUS 00000002 after the clean run: 10250 cycles, failing macros none
    ERROR: tb/ssr_chip_tb.sv:213: planted fault in u_state1: MBIST_STATUS fail bits 000, expected 020 (at 1286425.0 ns, cycle 128642)
    clean MBIST alike with the kit's SRAM models

With the kit's models the clean MBIST passes on all ten macros in the same cycles and with the same status word as
with the bench's, and the planted-fault step then finds no fail bit, as it must where nothing can be planted.
``make mbist-kit-sram-fails`` runs the kit model with its BIST data multiplexer broken in a run-time copy: the clean
run then reads ``MBIST_STATUS 00001ffa``, every macro failing, and the check fails as it must.

The project's simulator counts 10,250 cycles with either model set, one more than Verilator's 10,249 with the
same bench models. The bench takes its start count from the cycle counter when ``spi_cs_n`` rises
(``always @(posedge spi_cs_n) frame_end = cycle``), and in these runs that edge falls at the same instant as a
rising edge of ``clk``, which increments the counter in another process. Which of the two a simulator runs first
decides the count, so the figure is exact only to one cycle. This was read from the bench and the times that the
runs print, not traced in a waveform.

Not simulated
-------------

* Any run with delays: no SDF was written or read, so the runs show function, not the macros' access or the BIST
  paths' timing, which sign-off's timing in mode mbist covers.
* Faults in the other eight macros, and fault kinds other than one stuck cell (transition, coupling or address
  faults), which March C- is meant to find but no run plants.
* The kit's SRAM models on the routed netlist, and the partition's netlist inside the chip's netlist runs.
