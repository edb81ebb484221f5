+revision=0401
