Synthesis stalls on register arrays
===================================

The first synthesis of the full RTL did not finish. Yosys reached the memory
pass and stayed in one step for more than seven minutes without output::

   3.17. Executing MEMORY pass.
   3.17.1. Executing OPT_MEM pass (optimize memories).
   3.17.2. Executing OPT_MEM_PRIORITY pass (removing unnecessary memory write priority relations).

Cause
-----

The slang front end offers every unpacked array as a memory. The register
arrays of the control units came out as 50 inferred memories, some with
hundreds or thousands of write ports, because each loop iteration that assigns
an element becomes a port. ``opt_mem_priority`` compares the ports pairwise.

============================ ======= ======= =========== ==========
Array                        Words   Bits    Write ports Read ports
============================ ======= ======= =========== ==========
``batch_table.older_upper``  64      64      4032        4032
``batch_table.tail``         64      8       128         129
``bank_state.activate_wait`` 32      7       128         160
``inflight_table.sector``    32      25      32          224
============================ ======= ======= =========== ==========

Fix
---

Every RAM of the block is a kit macro behind an ``amo_sram_*`` wrapper, so no
array is meant to become a memory. The flow now passes
``--no-implicit-memories`` to the slang front end (``SYNTH_SLANG_ARGS`` in
``flow/config.mk``), and the arrays are built from flops.

================ =================== ==================
Figure           Before              After
================ =================== ==================
Synthesis        stopped after 9 min finished in 18 min
Cells            not reached         101,456
Flops            not reached         13,759
Area with macros not reached         17,103 um2
================ =================== ==================

Of the 18 minutes, ABC's mapping of the flat netlist takes 14.
