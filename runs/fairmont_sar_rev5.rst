..
   ----------------------------------------------------------------------------
   fairmont_sar_rev5.rst : revision 5, E after failed cells of masked planes
   ----------------------------------------------------------------------------

======================================================
Revision 5: E after failed cells of the masked planes
======================================================

1. Defect and repair
====================

Revision 4 moves E after the intact cells of masked planes while no live
plane carries the far end's cells. The receive plane reports only cells
that pass their check, so a run of failed cells on the carrying planes
leaves E where it was, and at the end of the interval E can trail the far
end by the failed groups and the up to 63 groups that the rule leaves. In
the case reported, the far end wrote TX_MASK 0x07, so planes 0 to 2 fell
silent from group 63, and the receiver masked the carrying planes 3 and 4
about 20 groups later (RX_MASK 0x18). E followed their intact cells to 159.
The cells of groups 213 to 251 on planes 3 and 4 failed their check, the
far end paused for 100 cycles after group 251, and the receiver cleared
RX_MASK in the pause. The heads of group 252 then lay 93 groups ahead of E
on two planes only, which is no agreement of 3 among 5 live planes. At the
timeout the aligner dropped them as a skip of the far end's sequence and
left synchronization, took E = 253 from the oldest heads after a second
timeout, and position 3 of group 252 never reached ``cout``.

With three or four carrying planes the fresh heads agree and E is set to
them, but a failed cell that reaches a carrying plane on an empty queue
just after the clear is stored as a guess with the old E. After the jump
that entry is a far head, which erases its plane for the first fresh group
beside the plane masked at the far end, so two erasures lose the group's
data cells, and the plane's intact cell of the group is dropped as stale
after it.

Revision 5 (``eco/rev5``, on revision 4's patches) changes two rules in
``sar_align.sv`` and adds no register.

* When the alignment timeout finds only far heads, E is set to the oldest
  of them, the head that every other head lies at most 64 groups in front
  of, and the aligner stays synchronized. Far heads more than 64 groups
  apart, which leave no oldest head, are dropped and the aligner leaves
  synchronization as before.
* A failed head 65 to 959 groups ahead of E is stale and dropped. Its
  sequence was taken from E (a guess) or from the entry before it, so a
  new E leaves it and the failed cells stored after it meaningless.

ID reads 0x5341_5205. The interface specification states both rules in
sections "Sequence Windows", "Synchronization" and "Release, Timeout and
Down Marks".
