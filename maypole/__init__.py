"""maypole constraint sign-off checker"""

__version__ = "0.1.0"
