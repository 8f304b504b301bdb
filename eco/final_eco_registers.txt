# Registers of the final revision whose next state the D8 patch changes: those that take
# the flush decision of slot control (rsd_slot, flush_start)
u_slot.flush_tracks
u_slot.flush_stop[*]
u_slot.head_valid
u_slot.head_base[*]
u_slot.head_gen
