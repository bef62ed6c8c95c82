from expected import FLUSH_ACK, as_tuple, build_page, make_fp

P = 0x00001230


def image(nd, session, version, count):
    entries = {0: (make_fp(P, 0x0001), 0x99, count, 0, 0)}
    return nd.Page(build_page(P, version=version, session=session, entries=entries))


def test_never_held_bucket_is_the_empty_page(nd):
    store = nd.DurableStore()
    assert not store.held(P)
    assert list(store.get(P).words) == [P] + [0] * 127


def test_compare_and_write_on_session_and_version(nd):
    store = nd.DurableStore()
    first = image(nd, 2, 5, 1)
    assert store.apply_flush(first) == "write"
    assert store.held(P)
    assert list(store.get(P).words) == list(first.words)

    # equal key with other contents is only acknowledged
    assert store.apply_flush(image(nd, 2, 5, 7)) == "keep"
    assert store.get(P).words[18] == 1

    assert store.apply_flush(image(nd, 2, 4, 3)) == "discard"
    assert store.apply_flush(image(nd, 1, 9, 3)) == "discard"
    assert store.get(P).words[18] == 1

    assert store.apply_flush(image(nd, 2, 6, 2)) == "write"
    assert store.get(P).words[1] == 6 and store.get(P).words[18] == 2

    # a later session wins whatever its version
    assert store.apply_flush(image(nd, 3, 1, 4)) == "write"
    assert store.apply_flush(image(nd, 2, 900, 5)) == "discard"
    assert list(store.get(P).words[:3]) == [P, 1, 0x00030001] and store.get(P).words[18] == 4


def test_soc_acknowledges_write_and_keep_only(nd):
    model = nd.Model(session=4)
    newer = image(nd, 4, 3, 1)
    for _ in range(2):
        ack = as_tuple(model.soc_flush(newer))
        assert (ack[0], ack[2], ack[3]) == (FLUSH_ACK, 0, (P, 4, 3))
    assert model.soc_flush(image(nd, 4, 2, 1)) is None
    assert model.soc_flush(image(nd, 3, 8, 1)) is None
    assert list(model.store.get(P).words) == list(newer.words)


def test_both_socs_see_one_flush(nd):
    # one flush reaches the store through both SoCs; both acknowledge, one merge
    model = nd.Model(session=2)
    fp = make_fp(P, 0x0002)
    model.reference(0, 0x0001, fp, 5)
    model.flush(P)
    snapshot = model.inflight_image(P)
    assert model.soc_flush(snapshot) is not None
    assert model.soc_flush(snapshot.copy()) is not None
    assert model.acknowledge(P, 2, 1)
    assert not model.acknowledge(P, 2, 1)
    assert model.store.get(P).words[18] == 1
