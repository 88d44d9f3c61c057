"""Byte-level reference model of the receive deinterleaver and RS decoder."""
