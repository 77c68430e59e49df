=====================================================================
mutants-1: better tests for the mutant survivors
=====================================================================

1. Reproduction
---------------

The mutation check was run alone on 4d6dfa9, once for each draw, with
``--only lock,design,bench,mutants`` and four cores. It left the
survivors given in the next table, the same as in the freeze records.

=========  =============  ============  ===========================================
Draw       Run time       Result        Survivors
=========  =============  ============  ===========================================
slice      14 min 28 s    2 of 2 items  0, 27, 29, 109
top        16 min 26 s    2 of 2 items  6, 22, 98
=========  =============  ============  ===========================================

The sign-off command can't run a single mutant, so each fault was also
made by hand in a scratch copy of the RTL and run against the test
that should catch it, and that test was run on the real RTL.

2. Tests
--------

The next table gives, for each survivor, the fault, the test that
catches it and the first lines of its failing log. The unit testbench
of the slice (``tb/unit_slice``) is new. It drives ``mqm_slice`` at its
own ports and reads the enables of its clock gates through the
hierarchy, which the top-level testbench may not do.

======  ==============================  ==============================  ==========================================================
Mutant  Fault                           Caught by                       Seen failing
======  ==============================  ==============================  ==========================================================
0       ``bitmap_any`` stuck at 1 in    slice unit ``idle_gates``,      both seeds, ``clock gates open in an idle slice: root
        the free list's ``busy``        window with two free nodes      free_list.pool`` (cycle 2079 and 2067)
109     ``pool_valid != 4'b1111``       slice unit ``idle_gates``,      both seeds, ``root free_list.pool`` from cycle 285
        stuck at 1 in ``busy``          first window after reset
27      ``cfg_write_q`` stuck at 0 in   top ``registers`` run, and      ``read of 10af0 returned 00000000, expected 0000a500``,
        its hold branch                 slice unit ``test_mode``        one for each slice; unit: ``read of 025 returned
                                                                        00000000, expected 00003064``, both seeds
29      ``!lookup_issue`` stuck at 1    slice unit ``replica_race``     ``enqueue event for queue 25, none expected``,
        in ``replica_free``                                             ``multicast 2 cycles after the replica write: appends
                                                                        missing``
6       ``walker_idle`` held at 0 in    slice unit ``idle_gates``,      both seeds, ``clock gates open in an idle slice: root``
        slice 7's root gate enable      every window                    from cycle 285
22      skip pick's ``found`` held at   skip path unit testbench        14 of 14 runs, ``skip_valid 1 with grant flips
        1 in ``skip_valid``             (``tb/unit``), unchanged        00000000``
98      slice 1's ``pool_nodes`` take   none, equivalent mutant         proof passes, see section 3
        their update during the core
        reset
======  ==============================  ==============================  ==========================================================

Every test above passes on the real RTL. The slice unit testbench runs
five runs (``idle_gates`` and ``test_mode`` with seeds 1 and 2, and
``replica_race``) in about a second after a build of about one minute.

Mutants 0, 109 and 6 cost only power. The ``idle_gates`` run holds the
inputs still once all appends and responses are in, waits 24 cycles
and then requires every gate enable of the slice to stay low for 40
cycles. It does this after reset, after configuration, with nodes held,
after a drain, with all but two nodes in the queues and after that fill
is drained. Mutant 0 differs from the real RTL only when the bitmap is
empty and the pool is not full, which is why the run fills the slice to
990 of its 992 free nodes. Mutant 6 was made as the same fault in the
slice module, because the unit testbench has one slice.

Mutant 27 needs the configuration gate open without ``cfg_valid``. The
interface specification gives ``test_mode`` one effect, to open every
clock gate and the divider (sections 3.3 and 4), so a slice with
``test_mode`` high and ``scan_en`` low must still do what it does in
the ``func`` mode. At the top, ``test_mode`` also makes ``axi_clk`` run
at the core rate, which the AXI side does not support. The
``registers`` run therefore raises ``test_mode`` for two cycles only,
six cycles after a head write's handshake. The slice then holds the
request and has not yet reached its head merge, and the AXI endpoint is
waiting for the core. The run does this once for each slice and reads
each head back. The testbench skips its ``axi_phase`` checks for the
window and two cycles after it, because the divider passes extra
edges then. The slice unit run ``test_mode`` keeps ``test_mode`` high
from reset on, through configuration and traffic, and turns the
request fields to junk after each request cycle.

Mutant 29 shows only when a multicast reaches the slice two cycles
after a replica write request, which the top never sends. The
``replica_race`` run sends the multicast zero to five cycles after the
request. Up to two cycles the lookup is issued before the replica
memory is written, and the walk must read the old record. From three
cycles on the write goes first and the walk reads the new one. The
real RTL gives exactly this split.

3. Mutant 98
------------

The survivor note reads ``u_slice0.u_append.rst_n stuck at 1 as the
condition of 'if (!rst_n) begin', in the logic of
u_slice1.u_free_list.pool_nodes``. The mutant does not keep
``pool_valid``, ``search_group`` or ``free_count`` out of the reset.
It only lets ``pool_nodes``, which has no reset value, take its normal
update during the core reset, while ``pool_valid`` is cleared. A slot
becomes valid only in a cycle that also writes its node, and the
slice uses ``node`` only when ``node_ready`` is high, so no port and no
other register can see the change. A check of ``FREE_NODES`` after a
core reset cannot catch it, and none was added for it.

The equivalence was proved with SymbiYosys on the free list alone. The
proof's files are in ``tests/cases/mutant_98``, and ``sby -f m98.sby``
in that folder runs the first line of the next table. A
miter holds the real module and the mutant on the same inputs, assumes
reset in the first cycle and that ``allocate`` comes only with
``node_ready``, and asserts equal outputs, equal state outside
``pool_nodes`` and equal ``pool_nodes`` in every valid slot. The next
table gives the results.

==========================================  ============  ==========================
Proof                                       Clock gates   Result
==========================================  ============  ==========================
miter, valid slots only                     always open   pass, k-induction, 20 s
miter, valid slots only                     cell model    pass, k-induction, 43 s
miter, every slot (check that it can fail)  always open   fail in the base case
miter, every slot (check that it can fail)  cell model    fail in the base case
==========================================  ============  ==========================

The second run uses the project's clock gate cell model with
``multiclock on``. A hand-made mutant that drops the pool's whole reset
branch, which is what the freeze record describes, is caught at once
by the existing start-up check (``FREE_NODES of slice 1 reads 0 after
reset, slice 0 read 992``) and by the ``resets`` run.

4. Testbench after the change
-----------------------------

The sign-off command's bench check passes on the changed testbench
(15 of 15 items). Its twelve Verilator runs took 26.0 s together,
against 28.4 s for the runs of 4d6dfa9 in the first check and the
40 s of the bench budget, and the ``registers`` run took 1.46 s against
1.41 s. All twelve runs also pass in the project's Verilator flow and
in the four-state simulator. With the hand-made mutant 27 the
``registers`` run fails in both simulators, and in Verilator it is the
only run that fails.

The mutation check of both draws was run again on the changed
testbench. In the slice draw it catches mutant 27 in the ``registers``
run. The next table compares the runs.

======  ==========  ============  =============  ==================
Draw    Testbench   All modules   Control logic  Survivors
======  ==========  ============  =============  ==================
slice   4d6dfa9     27 of 30      19 of 20       0, 27, 29, 109
slice   changed     28 of 30      19 of 20       0, 29, 109
top     4d6dfa9     28 of 30      19 of 20       6, 22, 98
top     changed     28 of 30      19 of 20       6, 22, 98
======  ==========  ============  =============  ==================

The top draw gave every mutant the same verdict with both testbenches,
and its bench check on the changed testbench took 27.3 s for the
twelve runs.

5. Open
-------

The sign-off command still counts 0, 29 and 109 in the slice draw and
6, 22 and 98 in the top draw as survivors, because unit testbenches do
not count there and 98 cannot be caught. Gate-level runs of the
``test_mode`` window were not made, because the netlists were not
built. The specification's table of runs does not yet name the
``test_mode`` window of the ``registers`` run or the slice unit
testbench.
