"""Input errors"""


class InputError(Exception):
    """Bad input: a missing file, a syntax error or an unknown name."""

    def __init__(self, message, file=None, line=None):
        super().__init__(message)
        self.message = message
        self.file = str(file) if file is not None else None
        self.line = line

    def __str__(self):
        if self.file and self.line:
            return f"{self.file}:{self.line}: {self.message}"
        if self.file:
            return f"{self.file}: {self.message}"
        return self.message
