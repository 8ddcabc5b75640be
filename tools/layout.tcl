# crosstalk buffering
# repair buffers nets against crosstalk, which no limit of the design asks for; at a top it can
# add thousands of buffers and overflow the routes
set_signoff_parts -noise_cures 0
