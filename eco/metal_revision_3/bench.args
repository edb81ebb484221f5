+revision=0403
