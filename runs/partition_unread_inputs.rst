Partition sign-off miss: unread inputs
======================================

Sign-off's structure check finds 26 partition inputs that nothing in the final netlist reads, in
every whole run on the routed partition (:doc:`partition_signoff_1`, :doc:`partition_route_2`)::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": reg_req_addr[0], reg_req_addr[1], reg_req_wdata[10], reg_req_wdata[11], reg_req_wdata[12] and 21 more

A script on the final database listed them as ``reg_req_addr[1:0]`` and ``reg_req_wdata[31:8]``.
The partition registers the whole register bus request on entry, but its register slave decodes
the word address from bits 11:2 (the low two bits of the AXI4-Lite byte address select no register,
as the Dogwood-DFE interface states in its register map), and no partition register field is wider
than 8 bits (``error_offset``, bits 7:0). Synthesis removes the input register bits that nothing
reads, and with them every load of these ports.

The layout is not involved, and the fix belongs to the RTL: either the partition's ports narrow to
the bits that it reads, or the configuration lists the 26 inputs under ``[[allow]]`` with the reason
above. Until then the miss stands in ``signoff/pending`` as
``butterfly_partition:structure:unread_input``.
