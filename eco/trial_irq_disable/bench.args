+revision=0300
