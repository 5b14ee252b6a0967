"""Maizet-PRACH bit-exact reference model."""

from . import arith, block
from .arith import *  # noqa: F401,F403

__all__ = list(arith.__all__)
