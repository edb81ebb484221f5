+revision=0400
