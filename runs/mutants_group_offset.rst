First mutant run: RTL read differently by Yosys
===============================================

The first mutant run (commit 97dde97, ``signoff run --only mutants``) stopped
before drawing any mutant::

    error run: with no mutant on, run test=workload of xbar_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL workload edge 1934 step 0: out port 0
    shows 7786, expected input 29 from edge 1924 (8784), latency 10

The same bench passed on the RTL under Verilator. In the netlist that Yosys
wrote, the ``registers`` run read zero from ``GROUP_OFFSET`` 4, 5 and 6 after
writing them (group 7 was not read), and the deskew runs showed those groups
with no offset. Both the write and the read used an indexed part-select with a
variable base, ``group_offset[6*write_group +: 6]``. The cause inside Yosys
was not traced.

Each group offset now has its own register with a decoded write enable, and
the read uses a select loop (commit 6b267b7). The mutant run then passed its
bars with six survivors, which got new tests (commit 7216131):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - mutants caught (all)
     - mutants caught (control)
   * - part-select
     - 97dde97
     - not run
     - not run
   * - decoded registers
     - 6b267b7
     - 27 of 30
     - 17 of 20
   * - new tests
     - 7216131
     - 30 of 30
     - 19 of 20

One control mutant survives: ``accept_open`` stuck at 1 in the AXI slave.
The readies are already held low by the cfg_clk side's reset, and the xclk
command gate opens one xclk cycle after that reset is released, before the
next cfg edge. No sequence at the pins has been found that shows the term, so
it stays listed as a survivor.
