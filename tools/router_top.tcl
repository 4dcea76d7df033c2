# Router settings of the top, kept in its database
#
# laypnr's repair also buffers against crosstalk, which no limit of this design asks for.
# After global route it added 21,625 buffers to the top, against 41 with it off, so it is
# turned off here.
set_signoff_parts -noise_cures 0
