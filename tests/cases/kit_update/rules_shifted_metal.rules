Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 10
DensityRate 1  0

DensityModel 0

Metal 3 OVER
WIDTH Table 1 entries:  0.024

Metal 3 OVER 0
DIST count 1 width 0.024
0.024 9.5e-05 1.5e-05 0.0156
END DIST
