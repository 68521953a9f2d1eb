Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 10
DensityRate 1  0

DensityModel 0

Metal 1 OVER
WIDTH Table 1 entries:  0.018

Metal 1 OVER 0
DIST count 3 width 0.018
0.018 9.5e-05 1.5e-05 0.0156
0.036 5.5e-05 0.0156
0.045 4.6e-05 1.9e-05 0.0156
END DIST
