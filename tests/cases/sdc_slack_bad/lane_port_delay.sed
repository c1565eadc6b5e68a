# Raises the lane's rst_n input budget from 60% to 95% of 1.25 ns in the written functional constraints, which the
# check must find as a slack that the committed constraints do not give
s/^set_input_delay 750\.0000 \(-clock .* -max .*\[get_ports {rst_n}\]\)$/set_input_delay 1187.5000 \1/
