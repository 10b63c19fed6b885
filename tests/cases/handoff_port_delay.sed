# Stream inputs 20 ps later than the project budget
/-max 450 \$stream_inputs/s/-max 450/-max 470/
