"""Bit-exact sample-level model of Landfall-MPL."""
