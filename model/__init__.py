"""Bit-exact reference model of Sinopia-DBC."""

import os

# pin the numeric library's threads so runs repeat and the machine stays shared
for _variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "4")
