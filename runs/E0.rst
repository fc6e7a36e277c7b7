Run E0: ECO 1 tried on an older routed top
=========================================

Release 1.2's routed top was not at hand when ECO 1 was written, so the ECO
script (``eco/eco1/eco.tcl``) and its final stage were first tried on an
older routed top of the same RTL: development run T10's top with its slice
(release 1.1's floorplan and tree, 4,655 hold buffers), 4 threads, beside
other runs. Its figures say nothing about release 1.3. They decided the
naming of the new nets and showed what the incremental route costs.

The ECO adds ten gates: the register-packet decode from the inverted outputs
of the pin registers (``cmd_valid_pin``, ``cmd_ready_seen``, opcode and
address), the clear (``eco1_count_clear_n``), the reset-and-clear net
(``eco1_count_keep``) that takes the reset input of the AND gate in front of
each of the 24 ``block_count`` registers, and an OR in front of
``rsp_data[8]`` that sets bit 8 of a read of address 0x00. No start cell
moves: the new cells start at the centre of their drivers and loads, and
only they are legalised, with every other cell locked.

Results
-------

.. list-table::
   :header-rows: 1

   * - attempt
     - what ran
     - result
   * - 1
     - ECO without routing, then ``signoff run --only frozen,equiv,structure``
     - all three ERROR: Yosys stopped on ``Cannot add cell `\eco1_address_1'
       because a signal with the same name was already created``, since
       each new cell and its output net had one name
   * - 2
     - the same, with the nets named ``eco1_net_*``
     - structure 7 of 7, equiv 6 of 6, frozen 6 of 6 (ports, pins, pin
       order, outline, clock tree, placement); cells added 10, removed 0,
       resized 0, moved 0
   * - 3
     - the whole ECO with incremental global and detailed routing
     - the detailed route converged (674, 319, 6, 2, 0 violations), but the
       run stopped at its end on ``invalid command name "rerouted]"``: the
       script had been edited while the run read it, and nothing was
       written
   * - 4
     - attempt 3 again from an untouched copy of the script
     - 28 nets routed again, 0 DRC markers; detailed route 51 min 24 s at
       4 threads (peak 17.2 GB), almost all of it in the first three passes
       over the whole die
   * - 5
     - the final stage on attempt 2's database (new nets without wires)
     - paths through the new cells: setup +234.6 ps at SS, hold +35.8 ps
       at FF (``u_cmd_decode/packet_fields[49]`` to ``block_count[20]``);
       the first version printed the slacks 1e12 times too large

The first pass of the detailed route over the whole die took 18 min and
left 674 markers for a change of 28 nets. The router walks every region in
its first passes, whatever changed, so the ECO's route costs about as much
as the top's own final passes. On release 1.2's top the stage runs at the
release run's thread count.

Not read: the markers of the first pass (where they lay), and the timing of
the routed attempt 4, whose start is not release 1.2's.
