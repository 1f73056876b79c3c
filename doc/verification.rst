Colyton-CPE verification
========================

The directed run of the testbench (``test=directed``) plays the cases that
the reference model writes into ``tests/cases``. Each case starts from both
resets, loads its configuration and table entries over the ring, and sends
its stream words with the gaps that the model gave them. The testbench then
checks the events that leave (tag, final flags and each lane's hits in order)
and, where the case lists them, the registers against the model's files. Its
own scoreboard checks every beat as well.

Directed cases
--------------

``pair_new_tags`` checks the outcome that the interface gives for two lanes
that bring different new tags in one cycle. For each of the six pairs of
lanes, every lane first takes one event and its marker in the same cycles.
Then the two lanes of the pair alone send clusters of two later tags
(base + 2 and base + 3), each behind an implied marker, so both words load
S2 in the same cycle while the other lanes are idle. The older tag must open
first, the later word must close it with its own lane's flag, and the later
event opens after it. The bases are chosen so that the OR of the two tags is
a third tag. A wrong lane-pair compare in the slot table reports the two tags
as equal, and the slot then opens for both words at once with that third tag,
which shows at the hit port.

Mutants
-------

The mutant that removes the reset of ``u_config.decode`` is not caught, and
no check drawn from the specification can catch it. That reset is the ring
reset as seen in ``core_clk``, not the core reset. Without it, a register
write or counter clear whose decode cycle is cut by a ring reset is still
carried out, so the mutant only moves by one ``core_clk`` cycle the point up
to which a ring reset drops the write. The Resets section of the
specification lets a ring reset during an access leave the old or the new
value, so both outcomes pass.
