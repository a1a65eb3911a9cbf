; 802.11a short-preamble detector, reporting its metric for every vector

; Each vector also reports |C|^2 and threshold*P^2 of lane 3 (the last sample).
.define PLATEAU
.include "detector.s"
