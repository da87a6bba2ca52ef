1,7.142,1.054,0.000,1.054,0.000,0.029,0,83369
