# Registers whose next state the change alters
pix_out_data[*]
sof_pipe[29]
eol_pipe[29]
