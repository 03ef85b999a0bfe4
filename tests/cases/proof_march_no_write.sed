107s/assign op_write = (element == 3'd0) || second;/assign op_write = second;/
