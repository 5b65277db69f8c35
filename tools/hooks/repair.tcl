# no limit asks for the router's buffering of nets that switching neighbours could flip (RSZ-9970), and at
# a top it overflowed the global route
set_signoff_parts -noise_cures 0

# the router's repairs part a tie net into a block's pins again, one tie a pin (RSZ-9912); with the tie cells
# barred they leave the shared ties as placed, and a net held by dont_touch instead would get no antenna diode
set_dont_use {sg13g2_tielo sg13g2_tiehi}
