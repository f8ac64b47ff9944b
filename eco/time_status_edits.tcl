# Time-of-day status repair on release 1.2's routed top, in the edit commands of flow/scripts/patch.tcl
#
# In the routed netlist the counter's held flag (net step_pending) reaches the
# top registers at two gates only, the status read and the refusal of step
# writes. Both take STEP_PENDING of the new RTL from one OR of the request,
# the held flag and step_applied instead. make repair-patch checks these
# edits against the top synthesized from the patched source.
patch_net {eco_time_step_pending}
patch_cell {eco_time_step_pending_or} sg13g2_or3_1 {A {step_request} B {step_pending} C {step_applied} X {eco_time_step_pending}}
patch_connect {u_regs/_1460_} B_N {eco_time_step_pending}
patch_connect {u_regs/_2663_} B_N {eco_time_step_pending}
