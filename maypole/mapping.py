"""Key-point map between drops"""

import json
import re
from collections import Counter
from pathlib import Path

from .findings import Finding
from .snapshot import HIERARCHY, MACRO_PIN, PORT, REGISTER

NAME = "name"
NORMALIZED = "normalized"
STRUCTURE = "structure"

# A name anchor survives small structural noise from resynthesis, weighted so that a shared
# reset or enable counts for little and a private data neighbour counts fully.
TOLERANCE = 0.25
MAX_ROUNDS = 40
MAX_STEPS = 100
MAX_CHECKS = 4
LISTED = 6

# A class seen through next neighbours only is paired where the private neighbours it shares
# with the map weigh at least ANCHORED, one private neighbour weighing 1
LOCAL_ROUNDS = 1
ANCHORED = 0.5

KIND_LABELS = {REGISTER: "registers", MACRO_PIN: "macro pins", PORT: "ports",
               HIERARCHY: "hierarchical instances"}
MAP_JSON = "map.json"

_YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")
_REG_SUFFIX = re.compile(r"_reg(?=(?:\[\d+\]|_\d+_)*$)")
_BIT = re.compile(r"\[(\d+)\]")
_INDEX = re.compile(r"(?:_\d+_)+$")
_NUMBER = re.compile(r"\d+")
_INDEX_PART = re.compile(r"_(\d+)_")

# Places in the previous drop's levels, or a level of this drop that names cannot place
OLD = "old"
NEW = "new"


def normalize(name):
    """A name with escapes, synthesis suffixes, '.' against '/' and [n] against _n_ evened out."""
    segments = []
    for segment in name.replace("\\", "").split("/"):
        segment = _YOSYS_SUFFIX.sub("", segment)
        for part in segment.split("."):
            part = _REG_SUFFIX.sub("", part)
            segments.append(_BIT.sub(r"_\1_", part))
    return "/".join(segments)


def _segments(name):
    return tuple(normalize(name).split("/"))


def _spelled_prefixes(name):
    """Every prefix of a name that ends at a '/' or '.' level separator."""
    return [name[:position] for position, character in enumerate(name)
            if character in "./" and position > 0]


def _shape(part):
    """An intermediate level reduced to its index, so that renamed levels still compare."""
    index = _INDEX.search(part)
    return "*" + (index.group(0) if index else "")


def _relations(keys):
    return (keys.clock, keys.fanin, keys.fanout, keys.clocked)


def _data_relations(keys):
    return (keys.fanin, keys.fanout)


# Signatures of the structural steps, as (hide anchors on changed logic, refinement rounds):
# exact, then with those anchors left out, then next neighbours only
SIGNATURES = ((False, MAX_ROUNDS), (True, MAX_ROUNDS), (True, LOCAL_ROUNDS))

# The relation of _relations that runs the other way (clock against clocked, fan-in against
# fan-out)
MIRROR = (3, 2, 1, 0)


def _indexed(name):
    """(base name, indices) of a name, the indices being every [n] or _n_ in it."""
    normal = normalize(name)
    return _INDEX_PART.sub("_#_", normal), tuple(int(part) for part in
                                                 _INDEX_PART.findall(normal))


class Levels:
    """The hierarchy levels of one drop and the key points below each.

    A level is a hierarchical instance, or a level that a flat escaped name or a generate
    block spells (u_core in u_core.lane_en[3], g_lane[2] in u_lanes/g_lane[2].u_icg). Level 0
    is the top. Paths are normalized, so '.' and '/' are alike.
    """

    def __init__(self, keys):
        self.names = [""]
        self.paths = [()]
        self.point = [None]
        self.index = {(): 0}

        # Hierarchical instances first, so that a level keeps the instance's spelling
        for point, kind in enumerate(keys.kinds):
            if kind == HIERARCHY:
                for prefix in _spelled_prefixes(keys.names[point]):
                    self._add(prefix, None)
                self._add(keys.names[point], point)
        self.leaves = []
        for point, kind in enumerate(keys.kinds):
            if kind in (PORT, HIERARCHY):
                continue
            self.leaves.append(point)
            name = keys.names[point]
            instance = name.rsplit("/", 1)[0] if kind == MACRO_PIN else name
            for prefix in _spelled_prefixes(instance):
                self._add(prefix, None)

        count = len(self.paths)
        self.parent = [0] * count
        for level in range(1, count):
            self.parent[level] = self._deepest(self.paths[level][:-1])
        self.depth = [len(path) for path in self.paths]

        # Place each key point and give every level above it the point's relative shape
        self.owner = {}
        self.rest = {}
        self.members = [[] for _ in range(count)]
        self.shapes = [Counter() for _ in range(count)]
        for point in self.leaves:
            full = _segments(keys.names[point])
            enclosing = full[:-2] if keys.kinds[point] == MACRO_PIN else full[:-1]
            owner = self._deepest(enclosing)
            self.owner[point] = owner
            self.rest[point] = full[self.depth[owner]:]
            level = owner
            while level:
                relative = full[self.depth[level]:]
                shape = tuple(_shape(part) for part in relative[:-1]) + (relative[-1],)
                self.shapes[level][shape] += 1
                self.members[level].append(point)
                level = self.parent[level]
        self.sizes = [sum(shapes.values()) for shapes in self.shapes]

    def _add(self, name, point):
        path = _segments(name)
        level = self.index.get(path)
        if level is None:
            self.index[path] = len(self.paths)
            self.names.append(name)
            self.paths.append(path)
            self.point.append(point)
        elif point is not None and self.point[level] is None:
            self.names[level] = name
            self.point[level] = point

    def _deepest(self, path):
        for cut in range(len(path), 0, -1):
            level = self.index.get(path[:cut])
            if level is not None:
                return level
        return 0

    def locate(self, name):
        """(deepest level, normalized rest) of any instance name of this drop."""
        full = _segments(name)
        owner = self._deepest(full[:-1])
        return owner, full[self.depth[owner]:]

    def under(self, level, ancestor):
        while level:
            level = self.parent[level]
            if level == ancestor:
                return True
        return False

    def by_depth(self):
        return sorted(range(1, len(self.paths)), key=lambda level: self.depth[level])

    def label(self, level):
        return self.names[level] if level else "the top level"


def _candidates(source, target):
    """For each level of source, the levels of target that share at least half of the
    relative key-point names of both, with the count shared."""
    inverted = {}
    for level in range(1, len(target.paths)):
        for shape, count in target.shapes[level].items():
            inverted.setdefault(shape, []).append((level, count))
    found = {}
    for level in range(1, len(source.paths)):
        size = source.sizes[level]
        if not size:
            continue
        shared = Counter()
        for shape, count in source.shapes[level].items():
            for other, other_count in inverted.get(shape, ()):
                shared[other] += min(count, other_count)
        close = {other: value for other, value in shared.items()
                 if 2 * value >= size and 2 * value >= target.sizes[other]}
        if close:
            found[level] = close
    return found


def _placed(levels, place, point):
    """A key point's name as the place of its level and the rest of its path."""
    owner = levels.owner.get(point)
    return None if owner is None else (place[owner], levels.rest[point])


def _align(old, new):
    """Levels of the previous drop paired with this drop's by the names of what they hold.

    Ties go to a level under the image of the parent, then to one with the same indices
    (gen_lane[3] against g_lane[3]), then to one with the same local name. A tie that is left
    pairs nothing, and neither does a level that two old levels both choose.
    """
    forward = _candidates(old, new)
    backward = _candidates(new, old)
    choice = {}
    shared = {}
    for level in old.by_depth():
        close = forward.get(level)
        if not close:
            continue
        parent = old.parent[level]
        image = 0 if parent == 0 else choice.get(parent)
        numbers = _NUMBER.findall("/".join(old.paths[level]))
        local = old.paths[level][-1]

        def rank(other):
            below = image is not None and (image == 0 or new.under(other, image))
            return (close[other], below,
                    _NUMBER.findall("/".join(new.paths[other])) == numbers,
                    new.paths[other][-1] == local)

        ranked = sorted(close, key=rank, reverse=True)
        if len(ranked) > 1 and rank(ranked[0]) == rank(ranked[1]):
            continue
        choice[level] = ranked[0]
        shared[level] = close[ranked[0]]

    # Keep a level chosen twice only for the clearly closer old level
    chosen = {}
    for level, other in choice.items():
        chosen.setdefault(other, []).append(level)
    for other, levels in chosen.items():
        if len(levels) == 1:
            continue
        levels.sort(key=lambda level: shared[level], reverse=True)
        keep = levels[0] if shared[levels[0]] > shared[levels[1]] else None
        for level in levels:
            if level != keep:
                del choice[level]
    return choice, set(forward), set(backward)


class DropMap:
    """The key points of an old drop matched to those of a new one."""

    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.forward = {}
        self.backward = {}
        self.how = {}
        self.roles = []
        self.ambiguous = []
        self.removed = []
        self.added = []
        self.renamed = set()
        self.old_levels = Levels(old.keys)
        self.new_levels = Levels(new.keys)
        self.level_forward = {}
        self.level_backward = {}
        self.level_how = {}
        self.level_roles = []
        self._indexes = {}

        self._place_levels()
        named, source = self._name_anchors()

        # Check the name anchors again once structure has mapped their neighbours, because a
        # stage name that passed to the next stage looks right while none of its neighbours
        # is an anchor yet
        refused = []
        for _ in range(MAX_CHECKS):
            anchors = dict(named)
            for old_point, new_point in refused:
                del anchors[old_point]
            rejected = refused + self._check_anchors(anchors)
            self.forward, self.backward, self.how = {}, {}, {}
            for old_point, new_point in anchors.items():
                self._set(old_point, new_point, source[old_point])
            self._refine()
            late = self._disagreeing(anchors)
            if not late:
                break
            refused.extend(late)

        # Name pairs that the structure confirms after all are kept as name matches
        for old_point, new_point in rejected:
            if self.forward.get(old_point) == new_point:
                self.how[old_point] = source[old_point]
            else:
                self.roles.append((old_point, new_point))
        self._map_levels()

    def _set(self, old_point, new_point, how):
        self.forward[old_point] = new_point
        self.backward[new_point] = old_point
        self.how[old_point] = how

    # Levels placed by names, before the structure is known

    def _place_levels(self):
        """Place every level of this drop among the previous drop's levels.

        A level is placed on the old level whose key points carry the same relative names,
        else on the old level of the same name under its parent's place. A level that no old
        level resembles and that no name places (a wrapper added around moved logic) is
        transparent, and so is an old level that nothing resembles. Any other level keeps a
        place of its own, which matches nothing.
        """
        old, new = self.old_levels, self.new_levels
        choice, old_close, new_close = _align(old, new)
        aligned = {other: level for level, other in choice.items()}

        place = [(OLD, 0)] * len(new.paths)
        self.new_transparent = set()
        for level in new.by_depth():
            if level in aligned:
                place[level] = (OLD, aligned[level])
                continue
            above = place[new.parent[level]]
            found = None
            if above[0] == OLD:
                found = old.index.get(old.paths[above[1]] + (new.paths[level][-1],))
                if found is not None and choice.get(found, level) != level:
                    found = None
            if found is not None:
                place[level] = (OLD, found)
            elif level not in new_close:
                place[level] = above
                self.new_transparent.add(level)
            else:
                place[level] = (NEW, level)
        self.new_place = place

        used = {item[1] for item in place if item[0] == OLD}
        place = [(OLD, 0)] * len(old.paths)
        self.old_transparent = set()
        for level in old.by_depth():
            if level in choice or level in used or level in old_close:
                place[level] = (OLD, level)
            else:
                place[level] = place[old.parent[level]]
                self.old_transparent.add(level)
        self.old_place = place

    # Name anchors

    def _name_anchors(self):
        old_keys = self.old.keys
        new_keys = self.new.keys
        anchors = {}
        source = {}
        for point, (kind, name) in enumerate(zip(old_keys.kinds, old_keys.names)):
            if kind == HIERARCHY:
                continue
            match = new_keys.index.get((kind, name))
            if match is not None:
                anchors[point] = match
                source[point] = NAME

        # Unique normalized names among the points left over
        self._pair_unique(anchors, source, lambda point: normalize(old_keys.names[point]),
                          lambda point: normalize(new_keys.names[point]))

        # Then names through the placed levels, which follows renamed and added levels
        before = set(anchors)
        self._pair_unique(anchors, source,
                          lambda point: _placed(self.old_levels, self.old_place, point),
                          lambda point: _placed(self.new_levels, self.new_place, point))
        self.renamed = set(anchors) - before
        return anchors, source

    def _pair_unique(self, anchors, source, old_key, new_key):
        old_keys = self.old.keys
        new_keys = self.new.keys
        taken = set(anchors.values())
        old_groups = {}
        for point, kind in enumerate(old_keys.kinds):
            if kind != HIERARCHY and point not in anchors:
                key = old_key(point)
                if key is not None:
                    old_groups.setdefault((kind, key), []).append(point)
        new_groups = {}
        for point, kind in enumerate(new_keys.kinds):
            if kind != HIERARCHY and point not in taken:
                key = new_key(point)
                if key is not None:
                    new_groups.setdefault((kind, key), []).append(point)
        for key, points in old_groups.items():
            matches = new_groups.get(key)
            if len(points) == 1 and matches is not None and len(matches) == 1:
                anchors[points[0]] = matches[0]
                source[points[0]] = NORMALIZED

    def _score(self, old_point, new_point, anchors, images):
        """Weighted (mismatch, match) of a name anchor's data neighbours, through the anchors.

        Clock neighbours do not count, because a register moved to another clock is still the
        same register, and CLK-CHANGED reports the move. A neighbour that only one drop has is
        weighted by its spread in that drop, so that an enable which the other drop no longer
        routes here counts as the shared signal it was.
        """
        old_keys = self.old.keys
        keys = self.new.keys
        match = 0.0
        mismatch = 0.0
        for old_list, new_list, opposite, old_opposite in zip(
                _data_relations(old_keys), _data_relations(keys),
                (keys.fanout, keys.fanin), (old_keys.fanout, old_keys.fanin)):
            expected = {anchors[point] for point in old_list[old_point] if point in anchors}
            found = {point for point in new_list[new_point] if point in images}
            for point in expected | found:
                if point in found:
                    weight = 1.0 / max(1, len(opposite[point]))
                    if point in expected:
                        match += weight
                    else:
                        mismatch += weight
                else:
                    mismatch += 1.0 / max(1, len(old_opposite[images[point]]))
        return mismatch, match

    def _check_anchors(self, anchors):
        """Drop name anchors whose neighbours disagree, the worst first.

        Each round removes only the anchors with the highest share of disagreement, because
        a wrong anchor also makes its correct neighbours disagree, and those recover once it
        is gone. Neighbours that are not anchors on both sides do not count, so that a new
        debug register or a removed one never breaks an anchor. Ports keep their names, since
        they are the block's interface, so a port matched by its exact name is never dropped.
        """
        images = {new_point: old_point for old_point, new_point in anchors.items()}
        old_keys = self.old.keys
        scores = {}
        fixed = {point for point in anchors if old_keys.kinds[point] == PORT
                 and old_keys.names[point] == self.new.keys.names[anchors[point]]}
        dirty = set(anchors) - fixed
        rejected = []
        while True:
            for point in dirty:
                if point in anchors:
                    scores[point] = self._score(point, anchors[point], anchors, images)
                else:
                    scores.pop(point, None)
            dirty = set()
            bad = {point: mismatch / (mismatch + match)
                   for point, (mismatch, match) in scores.items()
                   if mismatch > TOLERANCE * match}
            if not bad:
                return rejected
            worst = max(bad.values())
            for point, share in bad.items():
                if share < worst - 1e-9:
                    continue
                new_point = anchors.pop(point)
                del images[new_point]
                scores.pop(point, None)
                rejected.append((point, new_point))

                # Rescore the anchors next to both ends
                for relation in _data_relations(old_keys):
                    dirty.update(relation[point])
                for relation in _data_relations(self.new.keys):
                    dirty.update(images[other] for other in relation[new_point]
                                 if other in images)
                dirty -= fixed

    def _disagreeing(self, anchors):
        """Name anchors whose neighbours, now mapped, disagree most, as (old, new) pairs."""
        old_keys = self.old.keys
        shares = {}
        for old_point, new_point in anchors.items():
            if old_keys.kinds[old_point] == PORT and \
                    old_keys.names[old_point] == self.new.keys.names[new_point]:
                continue
            mismatch, match = self._score(old_point, new_point, self.forward, self.backward)
            if mismatch > TOLERANCE * match:
                shares[old_point] = mismatch / (mismatch + match)
        if not shares:
            return []
        worst = max(shares.values())
        return [(point, anchors[point]) for point, share in shares.items()
                if share >= worst - 1e-9]

    # Structural refinement

    def _refine(self):
        """Pair what names left, each step only where the steps before it found nothing.

        Each kind of signature in SIGNATURES pairs classes of one point on each side, then the
        points of larger classes by the indices in their names. The closest neighbours come
        last.
        """
        for _ in range(MAX_STEPS):
            old_active, new_active = self._active()
            if not old_active or not new_active:
                break
            if any(self._refine_exact(signature) or self._pair_indices(signature)
                   for signature in SIGNATURES):
                continue
            if not self._pair_closest():
                break
        self._classify()

    def _active(self):
        old_keys = self.old.keys
        new_keys = self.new.keys
        old_active = [point for point in range(len(old_keys))
                      if point not in self.forward and old_keys.kinds[point] != HIERARCHY]
        new_active = [point for point in range(len(new_keys))
                      if point not in self.backward and new_keys.kinds[point] != HIERARCHY]
        return old_active, new_active

    def _classes(self, signature):
        """Colour classes of the unmapped points as (old points, new points).

        A signature that looks only at the points next to each other lets a removed block
        and an added one of the same local shape look alike. Its classes are kept only where
        the map reaches them through private neighbours (see _anchored).
        """
        old_active, new_active = self._active()
        if not old_active and not new_active:
            return []
        hide, rounds = signature
        hidden = self._hidden(old_active, new_active) if hide else None
        old_colour, new_colour = self._colours(old_active, new_active, hidden, rounds)
        classes = {}
        for point in old_active:
            classes.setdefault(old_colour[point], ([], []))[0].append(point)
        for point in new_active:
            classes.setdefault(new_colour[point], ([], []))[1].append(point)
        if rounds < MAX_ROUNDS:
            return [pair for pair in classes.values() if self._anchored(*pair)]
        return list(classes.values())

    def _anchored(self, old_points, new_points):
        """Whether mapped data neighbours that both sides share tie a class to the map.

        Each shared neighbour counts in inverse proportion to the points it reaches, as in
        _score, so a reset shared by the whole block counts for almost nothing and the queue
        entries that share one private neighbour count for one together.
        """
        old_keys = self.old.keys
        new_keys = self.new.keys
        weight = 0.0
        for old_relation, new_relation, mirror in ((old_keys.fanin, new_keys.fanin,
                                                    old_keys.fanout),
                                                   (old_keys.fanout, new_keys.fanout,
                                                    old_keys.fanin)):
            found = {other for point in new_points for other in new_relation[point]}
            for point in old_points:
                for other in old_relation[point]:
                    if self.forward.get(other) in found:
                        weight += 1.0 / max(1, len(mirror[other]))
        return weight >= ANCHORED

    def _pair_closest(self):
        """Pair leftover points that are each other's closest by their mapped neighbours.

        Exact signatures fail where resynthesis rewired a few neighbours of a point. Two
        leftover points of one kind, class and clock are paired here when at least half of
        their fan-in and of their fan-out agree on average through the map, and each is the
        other's only best. A loop from a point onto itself on both sides agrees too. Returns
        whether anything was paired.
        """
        old_keys = self.old.keys
        new_keys = self.new.keys
        old_active, new_list = self._active()
        new_active = set(new_list)
        if not old_active or not new_active:
            return False

        def signature(keys, point, images, side):
            clock = frozenset(images.get(other, (side, other)) for other in keys.clock[point])
            return keys.kinds[point], keys.classes[point], clock

        identity = {point: point for point in self.backward}
        new_signature = {point: signature(new_keys, point, identity, NEW)
                         for point in new_active}
        new_sets = {point: (set(new_keys.fanin[point]), set(new_keys.fanout[point]))
                    for point in new_active}

        # A pair below one half on both relations cannot score one half on average, so a
        # candidate shares at least half of one relation's neighbours. Only the rarest
        # mapped neighbours of that relation need to be looked through to find it, and all
        # of them where one or two neighbours make the half.
        inverse = (new_keys.fanout, new_keys.fanin)
        best_old = {}
        best_new = {}
        for old_point in old_active:
            wanted = signature(old_keys, old_point, self.forward, OLD)
            expected = []
            candidates = set()
            for old_list in _data_relations(old_keys):
                images = [self.forward.get(other) for other in old_list[old_point]]
                expected.append((len(images), {image for image in images
                                               if image is not None},
                                 old_point in old_list[old_point]))
            for relation, (count, mapped, looped) in enumerate(expected):
                needed = (count + 1) // 2 - looped
                rarest = sorted(mapped, key=lambda image: len(inverse[relation][image]))
                for image in rarest[:len(mapped) - max(needed, 1) + 1]:
                    candidates.update(inverse[relation][image])

                # A relation that scores in full without a mapped neighbour (empty, or only
                # the point's own loop) leaves the candidates to the other one
                if count == looped:
                    other = 1 - relation
                    for image in expected[other][1]:
                        candidates.update(inverse[other][image])
            for new_point in candidates:
                if new_signature.get(new_point) != wanted:
                    continue
                total = 0.0
                for (count, mapped, looped), found in zip(expected, new_sets[new_point]):
                    shared = len(mapped & found) + (looped and new_point in found)
                    size = count + len(found) - shared
                    total += shared / size if size else 1.0
                score = total / 2
                if score < 0.5:
                    continue
                for table, key, value in ((best_old, old_point, new_point),
                                          (best_new, new_point, old_point)):
                    held = table.get(key)
                    if held is None or score > held[0] + 1e-9:
                        table[key] = [score, value, False]
                    elif abs(score - held[0]) <= 1e-9:
                        held[2] = True
        paired = False
        for old_point, (score, new_point, tied) in best_old.items():
            back = best_new.get(new_point)
            if tied or back is None or back[2] or back[1] != old_point:
                continue
            self._set(old_point, new_point, STRUCTURE)
            paired = True
        return paired

    def _refine_exact(self, signature):
        """Pair classes of one point on each side until none is left. Returns any progress."""
        progress = False
        for _ in range(MAX_STEPS):
            paired = False
            for old_points, new_points in self._classes(signature):
                if len(old_points) == 1 and len(new_points) == 1:
                    self._set(old_points[0], new_points[0], STRUCTURE)
                    paired = True
            if not paired:
                break
            progress = True
        return progress

    def _pair_indices(self, signature):
        """Pair the points of classes that structure cannot split by the indices in their names.

        Symmetric logic (the entries of a queue, the slots of a FIFO) gives classes of equal
        points. Within such a class a point is paired with the point of the same indices whose
        base name (the name without its indices) is paired with its own. A base name is paired
        where the class holds one base name on each side, or where the points already mapped
        take it to one base name only. Returns whether anything was paired.
        """
        old_keys = self.old.keys
        new_keys = self.new.keys
        base_pairs = None
        paired = False
        for old_points, new_points in self._classes(signature):
            if not old_points or not new_points:
                continue
            old_split = {point: _indexed(old_keys.names[point]) for point in old_points}
            new_split = {point: _indexed(new_keys.names[point]) for point in new_points}
            if any(not indices for _, indices in old_split.values()):
                continue
            old_bases = {base for base, _ in old_split.values()}
            new_bases = {base for base, _ in new_split.values()}
            if len(old_bases) == 1 and len(new_bases) == 1:
                bases = {next(iter(old_bases)): next(iter(new_bases))}
            else:
                if base_pairs is None:
                    base_pairs = self._base_pairs()
                bases = {base: base_pairs[base] for base in old_bases
                         if base_pairs.get(base) in new_bases}
            targets = {}
            for point, key in new_split.items():
                targets.setdefault(key, []).append(point)
            taken = set()
            for point, (base, indices) in old_split.items():
                match = targets.get((bases.get(base), indices))
                if match is None or len(match) != 1 or match[0] in taken:
                    continue
                taken.add(match[0])
                self._set(point, match[0], STRUCTURE)
                paired = True
        return paired

    def _base_pairs(self):
        """Base names of the previous drop that the mapped points take to one base name only."""
        old_keys = self.old.keys
        new_keys = self.new.keys
        seen = {}
        for old_point, new_point in self.forward.items():
            old_base, old_indices = _indexed(old_keys.names[old_point])
            new_base, new_indices = _indexed(new_keys.names[new_point])
            if old_indices and old_indices == new_indices:
                seen.setdefault(old_base, set()).add(new_base)
        forward = {base: next(iter(images)) for base, images in seen.items() if len(images) == 1}
        counts = Counter(forward.values())
        return {base: image for base, image in forward.items() if counts[image] == 1}

    def _classify(self):
        """Sort what is left into ambiguous classes and points without a counterpart."""
        self.ambiguous = []
        self.removed = []
        self.added = []
        for old_points, new_points in self._classes(SIGNATURES[1]):
            if old_points and new_points:
                self.ambiguous.append((old_points, new_points))
            elif old_points:
                self.removed.extend(old_points)
            else:
                self.added.extend(new_points)

    def _hidden(self, old_active, new_active):
        """Mapped points whose links to unmapped points differ in number between the drops.

        Such an anchor sits on changed logic (a port that no longer feeds a queue, say), so
        the unmapped points next to it cannot agree on it. For each relation of the unmapped
        points, the set of anchors to leave out on each side.
        """
        old_keys = self.old.keys
        new_keys = self.new.keys
        old_open = bytearray(len(old_keys))
        new_open = bytearray(len(new_keys))
        for point in old_active:
            old_open[point] = 1
        for point in new_active:
            new_open[point] = 1
        old_relations = _relations(old_keys)
        new_relations = _relations(new_keys)
        hidden = [(set(), set()) for _ in old_relations]
        for old_point, new_point in self.forward.items():
            for relation, mirror in enumerate(MIRROR):
                old_count = sum(old_open[other] for other in old_relations[relation][old_point])
                new_count = sum(new_open[other] for other in new_relations[relation][new_point])
                if old_count != new_count:
                    hidden[mirror][0].add(old_point)
                    hidden[mirror][1].add(new_point)
        return hidden

    def _colours(self, old_active, new_active, hidden=None, rounds=MAX_ROUNDS):
        """Colour refinement over the register graph, with every mapped pair one fixed colour.

        Anchors in hidden (from _hidden) are left out of the signatures of their unmapped
        neighbours. Fewer rounds keep a colour to the points within that many links, so that
        a change further away does not split a pair.
        """
        old_keys = self.old.keys
        new_keys = self.new.keys
        table = {}

        def intern(signature):
            colour = table.get(signature)
            if colour is None:
                colour = table[signature] = len(table)
            return colour

        old_colour = [0] * len(old_keys)
        new_colour = [0] * len(new_keys)
        for old_point, new_point in self.forward.items():
            old_colour[old_point] = new_colour[new_point] = intern(("mapped", old_point))
        for point in old_active:
            old_colour[point] = intern((old_keys.kinds[point], old_keys.classes[point]))
        for point in new_active:
            new_colour[point] = intern((new_keys.kinds[point], new_keys.classes[point]))

        # Neighbour lists once, with hidden anchors left out
        old_lists = {}
        new_lists = {}
        for side, active, keys, lists in ((0, old_active, old_keys, old_lists),
                                          (1, new_active, new_keys, new_lists)):
            relations = _relations(keys)
            for point in active:
                if hidden is None:
                    lists[point] = [relation[point] for relation in relations]
                else:
                    lists[point] = [[other for other in relation[point]
                                     if other not in hidden[index][side]]
                                    for index, relation in enumerate(relations)]

        count = len({old_colour[point] for point in old_active}
                    | {new_colour[point] for point in new_active})
        for _ in range(rounds):
            next_old = {}
            for point in old_active:
                next_old[point] = intern((old_colour[point],) + tuple(
                    tuple(sorted(old_colour[other] for other in relation))
                    for relation in old_lists[point]))
            next_new = {}
            for point in new_active:
                next_new[point] = intern((new_colour[point],) + tuple(
                    tuple(sorted(new_colour[other] for other in relation))
                    for relation in new_lists[point]))
            for point, colour in next_old.items():
                old_colour[point] = colour
            for point, colour in next_new.items():
                new_colour[point] = colour
            refined = len(set(next_old.values()) | set(next_new.values()))
            if refined == count:
                break
            count = refined
        return old_colour, new_colour

    # Levels follow the key points they hold

    def _map_levels(self):
        """Map each old level onto the deepest new level that holds most images of its key
        points, then judge each pairing against the names."""
        old, new = self.old_levels, self.new_levels
        for level in sorted(range(1, len(old.paths)), key=lambda level: -old.depth[level]):
            counts = Counter()
            mapped = 0
            for member in old.members[level]:
                image = self.forward.get(member)
                if image is None or image not in new.owner:
                    continue
                mapped += 1
                owner = new.owner[image]
                while owner:
                    counts[owner] += 1
                    owner = new.parent[owner]
            if not counts:
                continue
            best = max(counts.values())
            if best * 2 < mapped:
                continue
            for other in sorted((other for other, count in counts.items() if count == best),
                                key=lambda other: -new.depth[other]):
                if other not in self.level_backward:
                    self.level_forward[level] = other
                    self.level_backward[other] = level
                    break

        # Levels that hold nothing mapped keep their place by name
        for level in range(1, len(new.paths)):
            kind, source = self.new_place[level]
            if (level not in self.level_backward and level not in self.new_transparent
                    and kind == OLD and source and source not in self.level_forward
                    and not any(member in self.backward for member in new.members[level])):
                self.level_forward[source] = level
                self.level_backward[level] = source

        # Final places, which object names follow
        self.old_final = [(OLD, 0)] * len(old.paths)
        for level in old.by_depth():
            if level in self.old_transparent and level not in self.level_forward:
                self.old_final[level] = self.old_final[old.parent[level]]
            else:
                self.old_final[level] = (OLD, level)
        self.new_final = [(OLD, 0)] * len(new.paths)
        for level in new.by_depth():
            if level in self.level_backward:
                self.new_final[level] = (OLD, self.level_backward[level])
            elif level in self.new_transparent:
                self.new_final[level] = self.new_final[new.parent[level]]
            else:
                self.new_final[level] = (NEW, level)

        # The old level that carries each new level's own name under the parent's place
        namesake = {}
        for other in range(1, len(new.paths)):
            kind, parent = self.new_final[new.parent[other]]
            if other not in self.new_transparent and kind == OLD:
                same = old.index.get(old.paths[parent] + (new.paths[other][-1],))
                if same is not None:
                    namesake[other] = same

        for level, other in self.level_forward.items():
            if old.names[level] == new.names[other]:
                how = NAME
            elif namesake.get(other) == level:
                how = NORMALIZED
            else:
                how = STRUCTURE
            self.level_how[level] = how
            if old.point[level] is not None and new.point[other] is not None:
                self._set(old.point[level], new.point[other], how)

        # A level whose name sits on other logic than in the previous drop
        for other, same in sorted(namesake.items()):
            before = self.level_backward.get(other)
            if before != same and (before is not None or same in self.level_forward):
                self.level_roles.append((same, other))

        # Hierarchical instances without a counterpart
        for level in range(1, len(old.paths)):
            if old.point[level] is not None and level not in self.level_forward:
                self.removed.append(old.point[level])
        for level in range(1, len(new.paths)):
            if new.point[level] is not None and level not in self.level_backward:
                self.added.append(new.point[level])

    # Object names

    def _canonical(self, name, old_side):
        levels = self.old_levels if old_side else self.new_levels
        final = self.old_final if old_side else self.new_final
        level, rest = levels.locate(name)
        return final[level], rest

    def _index(self, old_side):
        index = self._indexes.get(old_side)
        if index is None:
            snapshot = self.old if old_side else self.new
            index = {}
            for name in snapshot.instances:
                index.setdefault(self._canonical(name, old_side), []).append(name)
            self._indexes[old_side] = index
        return index

    def map_name(self, name):
        """The name an object of the old drop has in the new drop, or None."""
        return self._follow(name, True)

    def unmap_name(self, name):
        """The name an object of the new drop had in the old drop, or None."""
        return self._follow(name, False)

    def _follow(self, name, forward):
        if name.startswith("clock:"):
            return name
        source, target = (self.old, self.new) if forward else (self.new, self.old)
        table = self.forward if forward else self.backward
        keys = source.keys
        point = keys.by_name.get(name)
        if point is not None:
            image = table.get(point)
            return target.keys.names[image] if image is not None else None

        # A pin of a key point keeps its pin name
        cut = name.rfind("/")
        if cut > 0:
            point = keys.by_name.get(name[:cut])
            if point is not None and keys.kinds[point] in (REGISTER, HIERARCHY):
                image = table.get(point)
                if image is None:
                    return None
                return target.keys.names[image] + name[cut:]
            instance, pin = name[:cut], name[cut:]
        else:
            instance, pin = name, ""

        # Other cells by exact name, then by name through the mapped levels
        if target.has_instance(instance) and target.keys.by_name.get(instance) is None:
            return name
        candidates = self._index(not forward).get(self._canonical(instance, forward), [])
        if len(candidates) == 1:
            return candidates[0] + pin
        return None

    # Figures

    def _new_state(self, point):
        """How a key point of the new drop is mapped, or why it is not."""
        kind = self.new.keys.kinds[point]
        if point in self.backward:
            old_point = self.backward[point]
            how = self.how[old_point]
            if how == NORMALIZED and old_point in self.renamed:
                return how, True
            return how, False
        if kind == HIERARCHY:
            level = self.new_levels.index.get(_segments(self.new.keys.names[point]))
            if level is not None and level in self.level_backward:
                return self.level_how[self.level_backward[level]], False
        if any(point in points for _, points in self.ambiguous):
            return "ambiguous", False
        return "no counterpart", False

    def _old_mapped(self, point):
        if point in self.forward:
            return True
        if self.old.keys.kinds[point] == HIERARCHY:
            level = self.old_levels.index.get(_segments(self.old.keys.names[point]))
            return level is not None and level in self.level_forward
        return False

    def summary(self):
        old_keys = self.old.keys
        counts = {NAME: 0, NORMALIZED: 0, STRUCTURE: 0}
        for how in self.how.values():
            counts[how] += 1
        registers = [point for point, kind in enumerate(old_keys.kinds) if kind == REGISTER]

        # Every key point of the new drop by kind and by how it was mapped
        kinds = {}
        for point, kind in enumerate(self.new.keys.kinds):
            entry = kinds.setdefault(KIND_LABELS.get(kind, kind), {
                "points": 0, NAME: 0, NORMALIZED: 0, "renamed_levels": 0, STRUCTURE: 0,
                "ambiguous": 0, "no counterpart": 0})
            how, renamed = self._new_state(point)
            entry["points"] += 1
            entry[how] += 1
            entry["renamed_levels"] += int(renamed)
        previous = {}
        for point, kind in enumerate(old_keys.kinds):
            entry = previous.setdefault(KIND_LABELS.get(kind, kind),
                                        {"points": 0, "unmapped": 0})
            entry["points"] += 1
            entry["unmapped"] += int(not self._old_mapped(point))
        old_levels = self.old_levels
        return {"old": len(old_keys), "new": len(self.new.keys),
                "by_name": counts[NAME], "by_normalized_name": counts[NORMALIZED],
                "by_structure": counts[STRUCTURE],
                "ambiguous_old": sum(len(old) for old, _ in self.ambiguous),
                "ambiguous_new": sum(len(new) for _, new in self.ambiguous),
                "removed": len(self.removed), "added": len(self.added),
                "role_changes": len(self.roles),
                "level_role_changes": len(self.level_roles),
                "registers": len(registers),
                "registers_by_name": sum(1 for point in registers
                                         if self.how.get(point) == NAME),
                "kinds": kinds, "previous": previous,
                "levels_old": len(old_levels.paths) - 1,
                "levels_new": len(self.new_levels.paths) - 1,
                "levels_mapped": len(self.level_forward)}

    def rows(self):
        """(old name, new name, how) for every key point, unmapped ones with '-'.

        A hierarchical instance mapped onto a level that the other drop spells only in its
        flat names is listed with that level's name.
        """
        old_keys = self.old.keys
        new_keys = self.new.keys
        old_levels, new_levels = self.old_levels, self.new_levels
        rows = []
        shown = set()
        for point, name in enumerate(old_keys.names):
            image = self.forward.get(point)
            if image is not None:
                rows.append((name, new_keys.names[image], self.how[point]))
                continue
            level = old_levels.index.get(_segments(name)) \
                if old_keys.kinds[point] == HIERARCHY else None
            other = self.level_forward.get(level) if level is not None else None
            if other is not None:
                rows.append((name, new_levels.names[other], self.level_how[level]))
                shown.add(other)
            else:
                rows.append((name, "-", "unmapped"))
        for level, other in sorted(self.level_forward.items()):
            if old_levels.point[level] is None and new_levels.point[other] is not None:
                rows.append((old_levels.names[level], new_levels.names[other],
                             self.level_how[level]))
                shown.add(other)
        for point, name in enumerate(new_keys.names):
            if point in self.backward:
                continue
            if new_keys.kinds[point] == HIERARCHY:
                level = new_levels.index.get(_segments(name))
                if level in shown:
                    continue
            rows.append(("-", name, "unmapped"))
        return rows

    def write_table(self, path):
        """map.tsv and, beside it, map.json with the figures, levels, role changes and causes."""
        path = Path(path)
        with path.open("w") as handle:
            handle.write("old\tnew\thow\n")
            for row in self.rows():
                handle.write("\t".join(row) + "\n")
        path.with_name(MAP_JSON).write_text(json.dumps(self.document(), indent=1) + "\n")

    def document(self):
        """Figures and lists of the map for other tools."""
        old_keys = self.old.keys
        new_keys = self.new.keys
        old_levels, new_levels = self.old_levels, self.new_levels
        levels = []
        for level, other in sorted(self.level_forward.items(),
                                   key=lambda item: old_levels.names[item[0]]):
            levels.append({"old": old_levels.names[level], "new": new_levels.names[other],
                           "how": self.level_how[level],
                           "old_instance": old_levels.point[level] is not None,
                           "new_instance": new_levels.point[other] is not None})
        roles = []
        for old_point, new_point in self.roles:
            before = self.backward.get(new_point)
            image = self.forward.get(old_point)
            roles.append({"kind": KIND_LABELS[new_keys.kinds[new_point]],
                          "name": new_keys.names[new_point],
                          "was": old_keys.names[before] if before is not None else None,
                          "previous_now": new_keys.names[image] if image is not None else None})
        for old_level, new_level in self.level_roles:
            before = self.level_backward.get(new_level)
            image = self.level_forward.get(old_level)
            roles.append({"kind": "levels", "name": new_levels.names[new_level],
                          "was": old_levels.names[before] if before is not None else None,
                          "previous_now": new_levels.names[image] if image is not None
                          else None})
        unmapped = [{"drop": drop, "kind": KIND_LABELS[kind], "name": name, "cause": cause}
                    for drop, kind, name, cause in self._unmapped()]
        ambiguous = [{"previous": [old_keys.names[point] for point in old_points],
                      "this": [new_keys.names[point] for point in new_points],
                      "cause": "same structure, and their names do not tell them apart"}
                     for old_points, new_points in self.ambiguous]
        return {"previous": self.old.label, "this": self.new.label,
                "summary": self.summary(), "levels": levels, "role_changes": roles,
                "unmapped": unmapped, "ambiguous": ambiguous}

    # Causes of unmapped points

    def _unmapped(self):
        """(drop, kind, name, cause) for every key point without a counterpart."""
        entries = []
        for drop, keys, points, side, levels, transparent in (
                ("previous", self.old.keys, self.removed, 0, self.old_levels,
                 self.old_transparent),
                ("this", self.new.keys, self.added, 1, self.new_levels, self.new_transparent)):
            unmapped = set(points)
            unmapped.update(point for pair in self.ambiguous for point in pair[side])
            for point in points:
                entries.append((drop, keys.kinds[point], keys.names[point],
                                self._cause(drop, keys, point, levels, transparent, unmapped)))
        return entries

    def _cause(self, drop, keys, point, levels, transparent, unmapped):
        other = "this drop" if drop == "previous" else "the previous drop"
        kind = keys.kinds[point]
        if kind == PORT:
            return f"a port that {other} does not have"
        if kind == HIERARCHY:
            level = levels.index.get(_segments(keys.names[point]))
            places = self._member_places(drop, level)
            where = (f"holding what {other} has in {_listed(places, 4)}" if places
                     else f"holding nothing that {other} has")
            if level in transparent:
                return f"a level that {other} does not have, {where}"
            return f"no level of {other} holds most of its key points, {where}"
        inputs = [other for other in keys.fanin[point] if other != point]
        outputs = [other for other in keys.fanout[point] + keys.clocked[point] if other != point]
        if not inputs and not outputs:
            return "connected to no other key point"
        if not outputs:
            return ("feeding no key point but itself" if point in keys.fanout[point]
                    else "feeding no key point")
        if all(other in unmapped or keys.kinds[other] == PORT for other in outputs):
            return "feeding only ports and key points that have no counterpart either"
        if not inputs:
            return "fed by no key point (constant or unconnected data)"
        return f"no key point of {other} has the same clock, fan-in and fan-out"

    def _member_places(self, drop, level):
        """The levels of the other drop that hold the images of a level's key points."""
        if drop == "previous":
            members, table, levels = self.old_levels.members[level], self.forward, \
                self.new_levels
        else:
            members, table, levels = self.new_levels.members[level], self.backward, \
                self.old_levels
        places = Counter()
        for member in members:
            image = table.get(member)
            if image is not None and image in levels.owner:
                places[levels.label(levels.owner[image])] += 1
        return [name for name, _ in places.most_common()]

    # Findings

    def _neighbour_text(self, keys, point):
        names = keys.names
        fanin = [names[other] for other in keys.fanin[point][:3]]
        fanout = [names[other] for other in keys.fanout[point][:3]]
        more_in = len(keys.fanin[point]) - len(fanin)
        more_out = len(keys.fanout[point]) - len(fanout)
        text_in = ", ".join(fanin) + (f" and {more_in} more" if more_in > 0 else "")
        text_out = ", ".join(fanout) + (f" and {more_out} more" if more_out > 0 else "")
        return f"fed by {text_in or 'nothing'}, feeding {text_out or 'nothing'}"

    def _summary_text(self):
        figures = self.summary()
        parts = []
        for label in KIND_LABELS.values():
            entry = figures["kinds"].get(label)
            if not entry:
                continue
            renamed = (f" ({entry['renamed_levels']} below renamed or added levels)"
                       if entry["renamed_levels"] else "")
            parts.append(f"{entry['points']} {label} of this drop, {entry[NAME]} mapped by "
                         f"exact name, {entry[NORMALIZED]} by normalized name{renamed}, "
                         f"{entry[STRUCTURE]} by structure, {entry['ambiguous']} ambiguous "
                         f"and {entry['no counterpart']} without counterpart")
        lost = [f"{entry['unmapped']} of its {entry['points']} {label}"
                for label, entry in figures["previous"].items() if entry["unmapped"]]
        text = (f"Key points mapped from the previous drop ({self.old.label}): "
                + "; ".join(parts) + ". ")
        text += (f"The previous drop has no counterpart here for {_listed(lost)}. " if lost
                 else "Every key point of the previous drop has a counterpart. ")
        text += (f"Of {figures['levels_old']} hierarchy levels in the previous drop's names, "
                 f"{figures['levels_mapped']} are mapped. {figures['role_changes']} key points "
                 f"and {figures['level_role_changes']} levels changed role")
        return text

    def findings(self):
        old_keys = self.old.keys
        new_keys = self.new.keys
        found = []

        # MAP-ROLE for each name that now sits on other logic
        for old_point, new_point in self.roles:
            name = new_keys.names[new_point]
            old_name = old_keys.names[old_point]
            image = self.forward.get(old_point)
            before = self.backward.get(new_point)
            became = (f"The previous {old_name} is now {new_keys.names[image]}"
                      if image is not None else f"The previous {old_name} has no unique "
                                                "counterpart")
            was = (f"this drop's {name} was {old_keys.names[before]}"
                   if before is not None else f"this drop's {name} matches nothing of the "
                                              "previous drop")
            found.append(Finding(
                "warning", "MAP-ROLE", None, None, None, [name],
                f"{name} sits on other logic than in the previous drop ({self.old.label}): "
                f"there it was {self._neighbour_text(old_keys, old_point)}, now it is "
                f"{self._neighbour_text(new_keys, new_point)}. {became}, and {was}"))

        # MAP-ROLE for each level whose name now holds other logic
        old_levels, new_levels = self.old_levels, self.new_levels
        for old_level, new_level in self.level_roles:
            name = new_levels.names[new_level]
            old_name = old_levels.names[old_level]
            image = self.level_forward.get(old_level)
            before = self.level_backward.get(new_level)
            became = (f"the key points of the previous {old_name} are now in "
                      f"{new_levels.label(image)}" if image is not None
                      else f"the previous {old_name} has no counterpart")
            was = (f"those of this drop's {name} were in {old_levels.label(before)}"
                   if before is not None else f"this drop's {name} holds nothing of the "
                                              "previous drop")
            found.append(Finding(
                "warning", "MAP-ROLE", None, None, None, [name],
                f"{name} holds other logic than {old_name} in the previous drop "
                f"({self.old.label}), whose name it carries: {became}, and {was}"))

        # MAP-UNMAPPED for ambiguous classes and points without a counterpart
        for old_points, new_points in self.ambiguous:
            old_names = [old_keys.names[point] for point in old_points]
            new_names = [new_keys.names[point] for point in new_points]
            found.append(Finding(
                "info", "MAP-UNMAPPED", None, None, None, new_names,
                f"{len(old_names)} key points of the previous drop and {len(new_names)} of this "
                f"drop have the same structure and stay unmapped: previous "
                f"{_listed(old_names)}, now {_listed(new_names)}"))
        unmapped = self._unmapped()
        for drop in ("previous", "this"):
            causes = {}
            for where, _, name, cause in unmapped:
                if where == drop:
                    causes.setdefault(cause, []).append(name)
            if not causes:
                continue
            names = [name for group in causes.values() for name in group]
            if drop == "previous":
                head = f"{len(names)} key points of the previous drop have no counterpart in " \
                       f"this drop"
            else:
                head = f"{len(names)} key points of this drop have no counterpart in the " \
                       f"previous drop"
            parts = [f"{cause[0].upper()}{cause[1:]} ({len(group)}): {_listed(group)}"
                     for cause, group in sorted(causes.items(), key=lambda item: -len(item[1]))]
            found.append(Finding("info", "MAP-UNMAPPED", None, None, None, names,
                                 f"{head}. " + ". ".join(parts)))

        found.append(Finding("info", "MAP-SUMMARY", None, None, None, [],
                             self._summary_text()))
        return found


def _listed(names, limit=LISTED):
    names = list(names)
    if len(names) <= limit:
        return ", ".join(names)
    return ", ".join(names[:limit]) + f" and {len(names) - limit} more"


def build_map(old, new):
    return DropMap(old, new)
