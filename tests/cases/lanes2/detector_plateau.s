; 802.11a short-preamble detector at two lanes, reporting its metric for every vector

; Each vector also reports |C|^2 and threshold*P^2 of lane 1 (the last sample).
.define PLATEAU
.include "detector.s"
