# flow targets
