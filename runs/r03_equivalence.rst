r03: equivalence of the layout netlists
=======================================

The netlist at the end of global placement differs from the synthesized one by the scan flops, the scan
chains and the buffers of timing-driven placement, and the placed netlist also by timing repair. Both keep
every register's name.

Cause
-----

The first job proved the global placement netlist against the RTL with free registers (mode replace),
guided by the stages of synthesis. It ran 18 minutes on 8 threads and ended not equivalent at
``sch_cmd_addr[1]``, with no trace that shows a difference. The RTL of that landing read an array past its
end in the scheduler interface, which the reference holds as x and the job required the netlist to match
for every value of that x. With x allowed to take any value and both resets named, the same kind of job on
the synthesized netlist alone ran out of its 20 minute budget without an answer.

Fix
---

Synthesis now writes a word-level copy of the design as read, and each layout netlist is proved against
it register by register. The chain from that copy to the netlist is proved in full. The full proof of the
synthesized netlist against the RTL with free registers runs outside CI (``make equivalence-full``).

=========================================== ============================== ===============
Job                                         Verdict                        Wall time
=========================================== ============================== ===============
global placement netlist, free registers    not equivalent, no trace       18 min
synthesized netlist, free registers, resets no answer within the budget    20 min
synthesized against global placement,       equivalent                     2 s
paired registers
word-level copy against global placement,   equivalent                     15 s
paired registers
word-level copy against placed netlist,     equivalent                     12 s
paired registers
=========================================== ============================== ===============

Unchecked: the word-level copy rests on the synthesis tool's reading of the RTL and its record of which
registers it joined, which the paired proof takes on trust. The proof with free registers has not ended
with a verdict on any netlist of the full RTL.
