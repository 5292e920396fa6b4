# Pin-order file reader


# Read the west and east partners from the pin-order file
def read_partners(path):
    partners, edge = [], None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "edge":
                edge = words[1]
            elif edge == "west":
                if len(words) != 2:
                    raise ValueError(f"{path}:{number}: a west line needs a pin and its east partner")
                partners.append((words[0], words[1]))
    if not partners:
        raise ValueError(f"{path}: no west pins")
    return partners
