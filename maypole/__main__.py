"""Command-line entry"""

import sys

from maypole.cli import main

sys.exit(main())
