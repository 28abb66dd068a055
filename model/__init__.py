"""Bit-exact reference model of Sinopia-DBC."""
