# At the top, repair after global routing buffered 18,000 nets that run over the slices or into them
# against what switching neighbours may do to their edges (RSZ-9972), about 20,800 buffers. No limit of
# the specification or the sign-off asks for it, and timing, slew and capacitance repair go on without it.
set_signoff_parts -noise_cures 0
