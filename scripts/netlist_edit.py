import re
import sys

USAGE = """usage:
  netlist_edit.py IN OUT swap INSTANCE INSTANCE PIN   the two pins trade nets
  netlist_edit.py IN OUT tie INSTANCE PIN 0|1         the pin goes to a constant
  netlist_edit.py IN OUT open INSTANCE PIN            the pin is left unconnected
Instance names may keep the backslashes that the database puts before brackets."""


def instance_span(text, name):
    name = name.replace("\\", "")
    escaped = re.compile(r"\s\\" + re.escape(name) + r"\s+\(")
    plain = re.compile(r"\s" + re.escape(name) + r"\s*\(")
    found = escaped.search(text) or plain.search(text)
    if not found:
        sys.exit(f"netlist_edit: no instance {name}")
    end = text.find(");", found.end())
    if end < 0:
        sys.exit(f"netlist_edit: instance {name} is not closed")
    return found.end(), end


def pin_span(text, span, pin):
    found = re.compile(r"\." + re.escape(pin) + r"\s*\(").search(text, span[0], span[1])
    if not found:
        sys.exit(f"netlist_edit: no pin {pin} in the instance at offset {span[0]}")
    depth = 1
    position = found.end()
    while depth:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return found.end(), position - 1


def replace(text, span, value):
    return text[: span[0]] + value + text[span[1]:]


def main(argv):
    if len(argv) < 5:
        sys.exit(USAGE)
    source, target, operation, *words = argv[1:]
    with open(source) as file:
        text = file.read()

    if operation == "swap" and len(words) == 3:
        first, second, pin = words
        first_pin = pin_span(text, instance_span(text, first), pin)
        second_pin = pin_span(text, instance_span(text, second), pin)
        first_net = text[first_pin[0]:first_pin[1]]
        second_net = text[second_pin[0]:second_pin[1]]
        # The later span is replaced first, so the earlier offsets hold.
        for span, net in sorted([(first_pin, second_net), (second_pin, first_net)], reverse=True):
            text = replace(text, span, net)
    elif operation == "tie" and len(words) == 3 and words[2] in ("0", "1"):
        instance, pin, value = words
        text = replace(text, pin_span(text, instance_span(text, instance), pin), "1'b" + value)
    elif operation == "open" and len(words) == 2:
        instance, pin = words
        text = replace(text, pin_span(text, instance_span(text, instance), pin), "")
    else:
        sys.exit(USAGE)

    with open(source) as file:
        if file.read() == text:
            sys.exit("netlist_edit: the edit changed nothing")
    with open(target, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main(sys.argv)
