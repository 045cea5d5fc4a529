"""Bit-exact reference model of the Phasmid-CGRA array and its MMSE kernel."""
