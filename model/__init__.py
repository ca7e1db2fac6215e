"""Reference model of the Mullingar-CORR correlator."""

from .corr_model import *  # noqa: F401,F403
from .corr_model import __all__  # noqa: F401
