s/free_places = 2'd2;/free_places = 2'd3;/
