"""maypole constraint sign-off checker"""

__version__ = "2.0.0"
