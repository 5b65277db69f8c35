# no limit asks for the router's buffering of nets that switching neighbours could flip (RSZ-9970), and at
# a top it overflowed the global route
set_signoff_parts -noise_cures 0
