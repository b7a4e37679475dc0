rst_n bound forms (reset_forms)
===============================

``rst_n`` clears the two reset synchronizers (three stages on ``clk`` and
two on ``hclk``, the only flip-flops with an asynchronous clear) and forces
``tile_in_ready`` and ``image_out_valid`` low through gates. Its paths have
no clock, so they are bounded to one core period by ``set_max_delay 1000
-ignore_clock_latency``, and ``set_false_path -hold`` takes away their early
side. The two-lane and three-lane blocks give the port its place in the
timing graph with ``set_input_delay {*}$core_clock 0``, which counts from
the clock arrival at the register nearest the mean. The 1.1 GHz grade and
the compact block use ``set_input_delay -clock clk 0``, which starts the
paths at the port at the clock edge. This run times both forms on the
released layouts to find out what the released form bounds.

Run
---

The layouts are the release 1.5 ID layouts in ``build/id`` (two lanes) and
``build/id_l3`` (three lanes), whose DEFs match ``runs/release_1_6.sha256``.
Each was timed on its own extraction (``final.spef``, the flow's extraction
with the kit's one rules file for both corners), because no sign-off
extraction of these layouts is on hand. The run used the work tree at commit
``0a58a52`` with 4 threads::

    make -f Makefile -f tests/reset_forms.mk reset-forms

With ``include tests/reset_forms.mk`` in the Makefile this is ``make
reset-forms``. The port-edge constraints are a copy of
``constraints/func.sdc`` in ``build/reset_forms`` with the one input delay
replaced, and the step shows the line and fails unless it stands exactly
once::

    constraints/func.sdc:76: set_input_delay {*}$core_clock 0 [get_ports rst_n]
    build/reset_forms/func_port_edge.sdc:76: set_input_delay -clock clk 0 [get_ports rst_n]

``flow/reset_forms.tcl`` loads a layout with its tree, reads the parasitics
before the constraints, and times every end that ``rst_n`` reaches, with
unconstrained paths included so that an end without a bound shows as
untimed. Eight sessions ran (two layouts, SS and FF, two forms), and
``scripts/reset_forms.py`` wrote ``build/reset_forms/table.rst``. Each
session finds seven ends, all timed::

    reference g_lane[0].u_lane.u_fft.u_stage1.entries[1379]$_DFF_P_/CLK, insertion 284.6 ps late and 234.5 ps early
    7 of 7 ends of rst_n timed
    check_setup: 3 unconstrained endpoints, 0 of them reached by rst_n

The three open endpoints are ``ahb_trans[0]``, ``ahb_wdata[30]`` and
``ahb_wdata[31]``, which no register reads.

What the released form does
---------------------------

The reports of the two forms differ only at the launch. With the released
form, ``rst_n`` starts at the late clock arrival of the reference register
plus the port's driver. The bound then drops the clock latency at the
capture end: the synchronizers' recovery check is taken at 1,000 ps plus the
recovery time, and the output ports' required time is 1,000 ps less the
output delay, both without the latency that the reference register carries.
The launch keeps the insertion delay and the capture end loses it, so every
``rst_n`` path is bounded short by the reference register's insertion delay.
The two-lane path to ``image_out_valid`` at SS, released form::

       0.0  289.9 ^ input external delay
       0.0  289.9 ^ rst_n (in)
      21.0  310.9 ^ input3121/Y (BUFx6f_ASAP7_75t_SL)
      ...
       5.2  416.4 ^ image_out_valid (out)
    1000.0 1000.0   max_delay
    -500.0  500.0   output external delay
             83.6   slack (MET)

With the port-edge form the same path starts at 5.3 ps (the driver) and has
+368.2 ps. The required times are equal in both forms at every end, and the
launch moves by the insertion delay to within 0.1 ps. The table script
fails on either difference.

.. list-table::
   :header-rows: 1

   * - layout, corner
     - insertion delay at the reference register (ps)
     - reset synchronizers, 5 ends, worst slack released, port edge (ps)
     - output ports, 2 ends, worst slack released, port edge (ps)
     - released bound tighter by (ps)
   * - two lanes, SS
     - 284.6
     - +704.4, +989.1
     - +83.6, +368.2
     - 284.6
   * - two lanes, FF
     - 167.7
     - +825.1, +992.8
     - +253.4, +421.1
     - 167.7
   * - three lanes, SS
     - 334.5
     - +628.7, +963.2
     - +63.2, +397.7
     - 334.5
   * - three lanes, FF
     - 199.6
     - +777.0, +976.6
     - +231.9, +431.5
     - 199.6

The worst output port is ``image_out_valid`` in every case, because its
output delay is 500 ps against 400 ps at ``tile_in_ready``. No register
other than the synchronizers has an asynchronous pin, so that group is empty.
The early side is the same in both forms: the hold exception leaves no
removal check at the synchronizers and no hold check from ``rst_n`` at the
two outputs, and a search with unconstrained paths finds no early path at
any of the seven ends.

One session of OpenROAD's timer on the two-lane ``final.def`` at SS in
both forms shows the same launch and required times. It chose another
reference register, at 284.2 ps, and gave ``image_out_valid`` +84.0 ps
released and +368.2 ps from the port edge.

Conclusions
-----------

The port-edge form is right. ``rst_n`` has no clock, and the bound ignores
clock latency at the capture end, so the launch must carry none either. It
gives every synchronizer pin one core period from the port and every output
one period less its output delay. For the outputs that is also what a
clocked reading would give, with the mean arrival at both ends. The released form is too tight at every
end by the clock insertion delay at the reference register: 284.6 ps at SS
and 167.7 ps at FF on the two-lane layout, 334.5 ps and 199.6 ps on the
three-lane one, for the reset synchronizers and the output ports alike. It
is too loose nowhere and leaves no ``rst_n`` end untimed. The removal and hold
side is unchecked in both forms by the hold exception. Because the lost
budget is the tree's insertion delay, it grows with a longer tree and takes a
larger share of a shorter period, which is how the grade's
``image_out_valid`` failed by 2.1 ps at 909 ps with the released form
(record ``grade_paths``). Both released blocks still meet the tighter bound,
with +83.6 ps and +63.2 ps at ``image_out_valid`` at SS, so their released
constraints and layouts stay as they are.

What was not checked
--------------------

The figures rest on the flow's extraction and not on sign-off's, which
extracts each corner afresh. The shift mode, whose constraints have the same
three lines, was not timed. The grade's and the compact block's layouts were
not timed here. OpenROAD's timer ran only the two-lane layout at SS. The
constraint check (``check_setup``) can't show a gap at an ``rst_n`` end,
since it skips pins with only recovery checks and the two outputs are
constrained by their register paths: with all three ``rst_n`` lines taken out
of a copy of the constraints, the session listed all seven ends as untimed,
while the check reported only the missing input delay.
