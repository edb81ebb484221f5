+revision=0201
