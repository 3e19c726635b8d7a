"""Bit-exact model of the Ravello-ZEL edge locator."""
