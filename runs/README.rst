Matutum-AMO runs
================

Every flow run of the block at full size, with the stage it reached. Times are
at SS with OCV and the clock uncertainty of the specification, in the
``high_rate`` constraints. A dash means the run did not reach the figure.

======== ================================ ================== ========= ============ ========== ========= ========= ==================
Run      RTL                              Stage reached      WNS (ps)  TNS (ns)     Hold (ps)  Overflow  DRC       Cell area (um2)
======== ================================ ================== ========= ============ ========== ========= ========= ==================
trial    trial netlist                    synthesis          --        --           --         --        --        17,103 (101,456 cells)
1        trial netlist                    floorplan, stopped --        --           --         --        --        --
2        trial netlist                    global placement   --        --           --         --        --        21,670 before placement
3        trial netlist                    global placement   -699      -225         --         --        --        22,210 with taps
3b       trial netlist                    timing repair      -382      -190         --         --        --        not reached
4        commit cdaa533                   global placement   -448      -220         --         --        --        18,295 after synthesis
======== ================================ ================== ========= ============ ========== ========= ========= ==================

Run 1 stopped in the flow's own check (``FLW-0960 check_setup found
unconstrained logic``), and then at global placement on a buffer whose supply
pin had no net (``FLW-0950``). Run 2 stopped at the power grid check
(``PSM-0069 Check connectivity failed on VDD``). Run 3 is the first placed
netlist. Its worst path runs from ``registers.age_limit`` through the row
arbiter's oldest-batch choice to ``batch_table.row_row``, over 1.9 ns of logic
at SS, and 2,059 endpoints fail. Run 3b is timing repair on that placement,
which had reached -382 ps after 2,900 iterations when this table was written.
That path needs a pipeline stage in the RTL, not repair.

Records of runs that decided something:

- *Synthesis stalls on register arrays*
- *Pass-through fence and global placement*

The trial netlist was synthesized from the RTL before the control units were
first committed. Run 4 is the CI sequence on a clean clone of commit
``cdaa533``: 146,687 cells after synthesis, 158,874 after global placement.
Its worst path runs from ``bank_state.bank_row_ready`` to
``batch_table.row_row`` (-448 ps), and ``req_valid`` reaches the request
FIFO's store enables without a port register (-124 ps).
